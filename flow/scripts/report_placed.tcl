# Placed timing at the aged slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

# Summary
puts "placed: [llength [get_cells *]] instances"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_wns -max

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $report

# SRAM read paths
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance} -digits 3 >> $report
puts "placed: paths written to $report"
