# Timing view of the whole channelizer for the chip top, one corner
# Written from the flat design (both levels' netlists and sign-off parasitics,
# as flat timing reads them) in mode func, so that the paths through the
# partitions are timed from their own cells and not from their views. Run one
# corner a session: with several corners loaded, a view gets another corner's
# delays.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts check_result.tcl]
set load_name top_views
set load_refused "no view written"

if {![info exists ::env(VIEW_DIR)] || $::env(VIEW_DIR) eq ""} {
  puts "FAIL cannot run: setting VIEW_DIR is not given"
  puts "$load_name: $load_refused"
  exit 2
}
if {![info exists ::env(FLAT_MODE)] || $::env(FLAT_MODE) ne "func"} {
  puts "FAIL cannot run: views are written in mode func only"
  puts "$load_name: $load_refused"
  exit 2
}

# Leave out the port drivers
# write_timing_model would count the clock port's driver into every arc, so
# the SDC's set_driving_cell is counted here instead of applied.
set drivers_left_out 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers_left_out
}
source [file join $root scripts flat_load.tcl]
puts "$load_name: $drivers_left_out set_driving_cell commands left out"
if {$failures > 0} {
  puts "$load_name: $corner $load_refused ($failures items failed)"
  exit 1
}

# Write the view
# The source latency is zeroed because write_timing_model adds it to every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view [file join $::env(VIEW_DIR) channelizer_${corner}.lib]
file delete -force $view
write_timing_model -library_name channelizer_${corner} -cell_name channelizer $view

# Check what was written
# Every port of the top must stand in the view.
set text ""
if {[file readable $view]} {
  set channel [open $view]
  set text [read $channel]
  close $channel
}
set ports [get_ports *]
set missing {}
foreach port $ports {
  set name [get_full_name $port]
  if {[string first "pin(\"$name\")" $text] < 0 && [string first "pin($name)" $text] < 0} {
    lappend missing $name
  }
}
result [regexp {cell\s*\(\s*"?channelizer"?\s*\)} $text] view_cell "[file tail $view]: [string length $text] characters"
result [expr {[llength $missing] == 0}] view_ports "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports, missing [lrange $missing 0 2]"
# write_timing_model keeps its library in the session, so the read adds one.
set before [llength [get_lib_cells -quiet channelizer_${corner}/channelizer]]
if {[catch {read_liberty $view} message]} {
  result 0 view_read "read_liberty failed: $message"
} else {
  set added [expr {[llength [get_lib_cells -quiet channelizer_${corner}/channelizer]] - $before}]
  result [expr {$added == 1}] view_read "read back as Liberty, $added cell channelizer added"
}
if {$failures > 0} {
  puts "$load_name: $corner FAIL ($failures items)"
  exit 1
}
puts "$load_name: $corner written to $view"
exit 0
