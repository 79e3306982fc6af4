# Partition macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Find the SRAMs by master
set banks {}
set weights {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_1P_256x16_c2_bm_bist { lappend weights $inst }
  }
}
if {[llength $banks] != 2 || [llength $weights] != 1} {
  error "macros: expected two banks and one weight SRAM, found [llength $banks] and [llength $weights]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# Place the banks along the north edge, pins facing south
# Bank 0 takes the west end and bank 1 the east end of the core's top edge.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($micron)}]
set bank_y [expr {$core_top - $bank_height}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list [expr {$core_right - $bank_width}] $bank_y] -orientation R0 -exact

# Place the weight SRAM in the south-west corner, pins facing north
set weight [lindex $weights 0]
place_macro -macro_name [$weight getName] -location [list $core_left $core_bottom] -orientation MX -exact

foreach inst [concat $banks $weights] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Keep cells out of the gap between the banks and off the pin edges
# A strip in front of each SRAM's pins is left free so that the 342 bank
# pins and the weight SRAM's pins can be reached on Metal2.
set pin_clearance 10.0
set side_clearance 5.0
set bank0_box [[lindex $banks 0] getBBox]
set bank1_box [[lindex $banks 1] getBBox]
odb::dbBlockage_create $block [$bank0_box xMax] [$bank0_box yMin] [$bank1_box xMin] [$bank0_box yMax]
odb::dbBlockage_create $block [$bank0_box xMin] [expr {[$bank0_box yMin] - int($pin_clearance * $micron)}] \
  [$bank1_box xMax] [$bank0_box yMin]
set weight_box [$weight getBBox]
odb::dbBlockage_create $block [$weight_box xMin] [$weight_box yMax] \
  [$weight_box xMax] [expr {[$weight_box yMax] + int($pin_clearance * $micron)}]
odb::dbBlockage_create $block [$weight_box xMax] [$weight_box yMin] \
  [expr {[$weight_box xMax] + int($side_clearance * $micron)}] [$weight_box yMax]
