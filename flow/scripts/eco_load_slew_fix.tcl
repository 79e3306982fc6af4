# Upsize the drivers of the load pins that eco_load_slew.tcl found
#
# Reads eco_load_slew_pins.txt (pin, limit, slew), upsizes the driver of each
# pin, legalizes the resized cells with every other cell locked, routes their
# nets again through the trunk guard (eco_reroute.tcl) and writes the
# database back. With no pin listed it writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

set pins [dict create]
set file [open $::env(RESULTS_DIR)/eco_load_slew_pins.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco_load_slew_fix: line does not parse: $line"
  }
  lassign $line name limit slew
  dict set pins $name [list $limit $slew]
}
close $file
puts "eco_load_slew_fix: [dict size $pins] pins to mend"
if {[dict size $pins] == 0} {
  exit 0
}

# Keep the clock trunks as they are
source $::env(PROJECT)/flow/scripts/trunk_guard.tcl
source $::env(PROJECT)/flow/scripts/eco_reroute.tcl
set trunk_nets [trunk_nets $block]

# Upsize the driver of each such pin
# The driver must be a buffer or an inverter under drive 8, which takes drive
# 8 of its family (sg13g2_buf_8, sg13g2_inv_8), so that the long wire and the
# pin see a stronger edge. Any other driver stops the session.
# insert_buffer -load_pins with -location beside an SRAM pin crashed
# OpenROAD here (signal 11 in insertBufferBeforeLoad).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set resized 0
dict for {name values} $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
    error "eco_load_slew_fix: $name is not an input pin of a cell, and only a load's driver is resized here"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $trunk_nets $net] >= 0} {
    error "eco_load_slew_fix: $name is on a trunk net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco_load_slew_fix: the net of $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind drive] || $drive >= 8} {
    error "eco_load_slew_fix: $name is driven by [$driver getName] ($master), which is no buffer or inverter under drive 8"
  }
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */${family}_8] 0]
  lassign $values limit slew
  puts "eco_load_slew_fix: $name, $slew ns against $limit ns, its driver [$driver getName] from $master to ${family}_8"
  incr resized
}

puts "eco_load_slew_fix: $resized drivers resized"
eco_legalize_and_route $block $before eco_load_slew_fix
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
