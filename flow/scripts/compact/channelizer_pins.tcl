# Top pin placement, compact outline

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

# Digitizer at the middle of the west edge
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {dig_*}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - 100.0}] [expr {$middle + 100.0}]]

# Clock below the corridor
# The corridor runs from the keep-out's east edge at 0.35 W + 75 um to the
# partition column, which stands 40 um inside the east edge.
set partition_width [expr {[[[ord::get_db] findMaster channel_group] getWidth] / double($micron)}]
set corridor_left [expr {0.35 * $die_width + 75.0}]
set corridor_right [expr {$die_width - 40.0 - $partition_width}]
set clock_x [expr {($corridor_left + $corridor_right) / 2.0}]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "bottom:%.2f-%.2f" [expr {$clock_x - 10.0}] [expr {$clock_x + 10.0}]]

# AXI4-Lite under the register logic, scan between it and the clock
# No pin may lie below the partition column, whose abstract closes Metal1 to
# TopMetal1 and leaves only about 40 um to the south edge, so the scan pins
# take the span west of clk.
set axi_right [expr {$corridor_left - 200.0}]
set_io_pin_constraint -pin_names [get_ports {s_axi_*}] \
  -region [format "bottom:%.2f-%.2f" 200.0 $axi_right]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region [format "bottom:%.2f-%.2f" $axi_right [expr {$clock_x - 10.0}]]
