# Partition timing views, compact outline

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)

# Load one corner only
foreach lib [lsort [glob $::env(LONGLIFE_LIB)/*_${corner}.lib]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/${stage}.odb

# Read the functional constraints without port drivers
# Once the partition is routed, its extracted parasitics and its built tree
# give the arcs, so the views carry the tree's latency to the top.
set ::env(TIMING_VIEW) 1
if {[file exists $::env(RESULTS_DIR)/${stage}.spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT)/flow/constraints/channel_group.sdc

  # Scale the capacitance to sign-off's RC corner
  # The flow's SPEF is one extraction for every corner. Sign-off's own
  # extraction of the same database is equal to it, but sign-off reads its
  # capacitance at 1.12 times at the maximum-RC corner and 0.88 times at the
  # minimum-RC corner. Views written from the plain SPEF were up to 0.133 ns
  # optimistic for setup through the partition outputs at the slow corners
  # and 0.014 ns for hold at the fast ones (run channelizer_route_8), while
  # the typical corner agreed within 0.025 ns.
  source $::env(PROJECT)/flow/scripts/scaled_spef.tcl
  set scale [dict get {max 1.12 min 0.88 nom 1} $::env(VIEW_RC)]
  file mkdir $::env(VIEW_DIR)/parasitics
  set spef $::env(VIEW_DIR)/parasitics/channel_group_${corner}.spef
  write_scaled_spef $::env(RESULTS_DIR)/${stage}.spef $scale $spef
  read_spef $spef
  puts "write_views: capacitance at $scale times the flow's extraction ($::env(VIEW_RC) RC)"
} else {
  read_sdc $::env(PROJECT)/flow/constraints/channel_group.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Set each input's transition from the top
# write_timing_model takes every setup and hold constraint at the input
# transition of this session. Each setup constraint is written at the
# largest transition that the routed top gives at that pin over the four
# instances, with a margin, and each hold constraint at the ideal edge,
# since nothing holds the top to a smallest transition.
source $::env(PROJECT)/flow/constraints/compact/channel_group_transitions.tcl
set transitions [dict get $input_transitions $corner]
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![dict exists $transitions $name]} {
    error "write_views: no transition for input $name at $corner"
  }
  lassign [dict get $transitions $name] largest smallest
  set_input_transition -max $largest $port
  set_input_transition -min $smallest $port
}
puts "write_views: [dict size $transitions] input transitions for $corner"

# Write the views
# The source latency is zeroed because write_timing_model adds it to every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/channel_group_${corner}.lib
write_timing_model -library_name channel_group_${corner} $view

# Measure each input's constraints again with the derates
source $::env(PROJECT)/flow/scripts/view_constraints.tcl
lassign [write_input_constraints $view [measure_input_constraints]] written change key
puts "write_views: $written input constraints measured with the derates, largest change [format %+.3f $change] ns ($key)"

# Hold each input to the transition that its constraints were written at
puts "write_views: [write_input_limits $view $transitions] input pins held to their largest transition"

# Add the clock-to-output arcs at the clock's smallest transition
# Hold through the partition's outputs was up to 0.039 ns optimistic at the
# slow corners with the late arcs alone (run channelizer_route_8's layouts).
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set_input_transition -max [lindex [dict get $transitions $name] 1] [get_ports $name]
  }
}
set early $::env(VIEW_DIR)/channel_group_${corner}.early.lib
write_timing_model -library_name channel_group_${corner} $early
puts "write_views: [add_early_arcs $view $early] early clock-to-output arcs added"
file delete $early

# Write the abstract with the gate area behind each input
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/channel_group.lef
source $::env(PROJECT)/flow/scripts/pin_antenna.tcl
set block [ord::get_db_block]
set cell_lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gate_areas [port_areas $block [lef_pin_areas $cell_lefs]]
set diode_areas [port_areas $block [lef_pin_areas $cell_lefs ANTENNADIFFAREA]]
set areas [effective_gate_areas $gate_areas $diode_areas [port_inside_metal $block] $::env(TECH_LEF)]
set written [write_pin_gate_areas $::env(VIEW_DIR)/channel_group.lef $areas]
puts "write_views: gate area written at $written input pins of the abstract, less their own wires"
puts "write_views: channel_group_${corner}.lib from ${stage}"
