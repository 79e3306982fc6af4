# Partition pin placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Find the west edge left free by the SRAMs
# The weight SRAM fills the south-west corner and the banks the north edge,
# and Metal3 pins in front of them could not be reached.
set bank_height [expr {[[$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist] getHeight] / double($micron)}]
set weight_height [expr {[[$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist] getHeight] / double($micron)}]
set west_low [expr {$core_bottom + $weight_height + 15.0}]
set west_high [expr {$core_top - $bank_height - 15.0}]
set west_middle [expr {($west_low + $west_high) / 2.0}]
puts [format "pins: west edge from %.1f to %.1f um" $west_low $west_high]

# Clock in the middle of the west edge
set_io_pin_constraint -pin_names {clk} -region [format "left:%.2f-%.2f" $west_middle [expr {$west_middle + 5.0}]]

# Bins, register access, reset and scan on the west edge
set west_pins [get_ports {bin_* cfg_* group_id* rst_n scan_*}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $west_low $west_high]

# Output stream on the east edge
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region [format "right:%.2f-%.2f" $west_low $west_high]
