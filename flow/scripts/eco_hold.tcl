# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time with the extracted parasitics
# The routed partition missed hold by up to 0.09 ns at the fresh fast corner
# once extracted, on paths that the global-route estimate had met with 0.05 ns
# to spare, so the repair here keeps a margin of its own.
set_propagated_clock [all_clocks]

# Read each corner's capacitance as sign-off does
# Where the level gives ECO_RC_SCALES (corner:scale), each corner reads the
# extraction with its capacitance scaled to sign-off's RC corner for it, and
# every corner must have its scale. Otherwise one reading serves both.
if {[info exists ::env(ECO_RC_SCALES)]} {
  source $::env(PROJECT)/flow/scripts/scaled_spef.tcl
  set scales [dict create {*}[string map {: " "} $::env(ECO_RC_SCALES)]]
  foreach corner $::env(CORNERS) {
    if {![dict exists $scales $corner]} {
      error "eco_hold: ECO_RC_SCALES gives no scale for corner $corner"
    }
    set scale [dict get $scales $corner]
    set spef $::env(RESULTS_DIR)/6_final_$corner.spef
    write_scaled_spef $::env(RESULTS_DIR)/6_final.spef $scale $spef
    read_spef -corner $corner $spef
    puts "eco_hold: corner $corner reads the capacitance at $scale times"
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -min
report_tns -min

# Remember where every cell stands and what it is
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Keep the clock trunks as they are
# No trunk net or cell on one is changed by the repair, and the detailed
# router runs through route_keeping_trunks (trunk_guard.tcl), which gives
# the trunks back their own wires at full width.
source $::env(PROJECT)/flow/scripts/trunk_guard.tcl
set trunk_nets [trunk_nets $block]
set trunk_cells [dict create]
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    dict set trunk_cells [[$iterm getInst] getName] 1
  }
}
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells [dict keys $trunk_cells]]
puts "eco_hold: [llength $trunk_nets] trunk nets and [dict size $trunk_cells] cells on them kept"

# Repair with the fill taken out
# The scan ports get their buffers, and slew is repaired on the extracted
# wires before hold, with the ECO's own slew margin where the level gives one:
# sign-off reads its maximum-RC corner at 1.12 times the nominal capacitance
# that the flow extracts, so 10% inside the limit was not enough.
remove_fillers
global_route -start_incremental
source $::env(PROJECT)/flow/scripts/scan_port_buffers.tcl
set slew_args {}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]
} elseif {[info exists ::env(SLEW_MARGIN)]} {
  set slew_args [list -slew_margin $::env(SLEW_MARGIN)]
}
# The nets that the repair makes have no extracted wire and are timed as if
# they had none, so a small buffer can be chosen to drive what the router then
# draws long: on the partition, sg13g2_buf_1 wire buffers in front of SRAM data
# pins came out 43% over the slow corner's limit at sign-off. The cells that
# the level names in ECO_REPAIR_DONT_USE are kept out of this repair.
set eco_dont_use {}
if {[info exists ::env(ECO_REPAIR_DONT_USE)]} {
  foreach name $::env(ECO_REPAIR_DONT_USE) {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      error "eco_hold: no library cell $name for ECO_REPAIR_DONT_USE"
    }
    lappend eco_dont_use {*}$cells
  }
  set_dont_use $eco_dont_use
}
repair_design {*}$slew_args
if {[llength $eco_dont_use] > 0} {
  unset_dont_use $eco_dont_use
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose

# Pad the endpoints that the repair left under the margin
# The repair can stop short of its margin (RSZ-0064), and the endpoints it
# leaves, scan inputs among them, then miss at the aged fast corner. A delay
# cell goes in front of each such pin that has setup to spare.
# The endpoints are taken by name first, since a path object does not
# survive the next timing query.
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $::env(ECO_HOLD_MARGIN) \
                -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set padded 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [get_property $pin slack_max] < 2.0} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin
  incr padded
}
puts "eco_hold: $padded endpoints padded with $::env(ECO_DELAY_CELL)"
report_worst_slack -min

# Legalize only the new and resized cells
# Every other cell is locked while the detailed placer runs, so that the
# routed cells around the repairs stay where they are. A resized cell that
# was placed FIRM (an SRAM read register, a hub register) is legalized too,
# since its wider master can overlap a neighbour, and is FIRM again after.
set locked {}
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
  if {$unchanged && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$unchanged && $status eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
puts "eco_hold: [llength $released] resized FIRM cells legalized with the new ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Reroute every net of a new, moved or resized cell
# A resized cell keeps its place, but its pins change shape, so the old wires
# can miss them.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [dict size $touched] nets rerouted"
foreach net $trunk_nets {
  if {[dict exists $touched [$net getName]]} {
    error "eco_hold: trunk net [$net getName] was changed"
  }
}
global_route -end_incremental
set router_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
set retrunked [route_keeping_trunks $block clock_trunk $router_args]

# Repair antennas on the rerouted nets
# The rerouted long nets can break the antenna rules again, so diodes are
# added and routed until the check is clean, at most three times.
set rounds 0
set saved_rules {}
if {[info exists ::env(ANTENNA_MARGIN_PCT)]} {
  source $::env(PROJECT)/flow/scripts/antenna_margin.tcl
  set saved_rules [tighten_antenna_rules $::env(ANTENNA_MARGIN_PCT)]
}
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  incr retrunked [route_keeping_trunks $block clock_trunk $router_args]
  incr rounds
}
if {[llength $saved_rules] > 0} {
  restore_antenna_rules $saved_rules
}
puts "eco_hold: $rounds antenna repair rounds, $retrunked trunk nets routed again"

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
