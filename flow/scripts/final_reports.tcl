# Final timing and clock reports

set report $::env(REPORTS_DIR)/6_final_timing.rpt

# Summary over both flow corners
puts "final: [llength [get_cells *]] instances"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Worst paths and the SRAM read paths
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance} -digits 3 >> $report

# Clock tree at the slow corner
report_clock_skew -scenes slow -include_internal_latency >> $report
report_clock_min_period >> $report
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
foreach pin $sram_clocks {
  puts [format "final: SRAM clock %s slew %.3f ns" [get_full_name $pin] \
    [get_property $pin slew_max]]
}
puts "final: reports written to $report"

# Trunk wire widths
source $::env(PROJECT)/flow/scripts/trunk_guard.tcl
dict for {width length} [trunk_widths [ord::get_db_block]] {
  puts [format "final: trunk wire on Metal4 and Metal5 at %s um: %.0f um" $width $length]
}

# Stop before the stock script opens the GUI, which hangs without a display
exit
