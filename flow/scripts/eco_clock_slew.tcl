# Find the register clock pins over sign-off's clock slew limit

# Runs in a session of its own after eco_hold.tcl, and eco_clock_buffers.tcl
# follows it. Sign-off holds every register clock pin to 150 ps at the
# typical corner, so this session loads the typical views alone, extracts
# the routed database (sign-off reads the typical corner at the nominal
# capacitance) and writes each register clock pin over 145 ps, 5 ps inside
# the limit, to eco_clock_slew_pins.txt (none: an empty file). The database
# is not written.
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and read them back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/6_1_clock_slew.spef
write_spef $extracted
read_spef $extracted

# List the register clock pins over the limit
# The limit is set on the whole design, since one set on the clocks with
# -clock_path flagged no pin here, and the report is then read for the
# register clock pins alone. report_check_types lists one line a pin: pin,
# limit, slew, slack.
set limit 0.145
set_max_transition $limit [current_design]
set report $::env(REPORTS_DIR)/eco_clock_slew.rpt
report_check_types -max_slew -violators -no_line_splits -digits 4 > $report
set pins [dict create]
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name bound slew slack]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
      dict set pins $name [list $bound $slew]
      puts "eco_clock_slew: $name $slew ns against $bound ns"
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco_clock_slew: line does not parse: $line"
  }
}
close $file
puts "eco_clock_slew: [dict size $pins] register clock pins over $limit ns at the typical corner"

set file [open $::env(RESULTS_DIR)/eco_clock_slew_pins.txt w]
dict for {name values} $pins {
  puts $file [list $name {*}$values]
}
close $file
