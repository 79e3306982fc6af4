# Compact top with the scan pins on the released span

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find clk and the scan pins from west to east
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $micron}]
set scan_pins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    lappend scan_pins [list [[$bterm getBBox] xMin] $bterm]
  }
}
if {[llength $scan_pins] == 0} {
  error "released_scan_span: no scan pins in $::env(SOURCE_DB)"
}

# Move them east of clk as the released pin script places them
# The released rule starts 30 um east of clk, and the released top's 178 scan
# pins lie about 2.86 um apart (x 2,009.66 to 2,515.78 um).
set pitch 2.86
set x [expr {$clock_x + 30.0}]
foreach entry [lsort -integer -index 0 $scan_pins] {
  set bterm [lindex $entry 1]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set width [expr {[$box getDX] / double($micron)}]
  set height [expr {[$box getDY] / double($micron)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
  set x [expr {$x + $pitch}]
}
puts [format "released_scan_span: %d scan pins from x %.2f to %.2f um" [llength $scan_pins] \
  [expr {$clock_x + 30.0}] [expr {$x - $pitch}]]
write_db $::env(TARGET_DB)
