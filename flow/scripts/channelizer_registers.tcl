# Hub and read register placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($micron)}]

proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# Find the partition column and the keep-out
set column_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    set left [expr {[[$inst getBBox] xMin] / double($micron)}]
    set column_left [expr {$column_left eq "" ? $left : min($column_left, $left)}]
  }
}
set keepout_bottom ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] - [dbu 150.0]) < [dbu 0.5] && abs([$box getDY] - [dbu 150.0]) < [dbu 0.5]} {
    set keepout_bottom [expr {[$box yMin] / double($micron)}]
  }
}
if {$column_left eq "" || $keepout_bottom eq ""} {
  error "hub: the partitions or the keep-out are missing"
}

# Place the hub registers at the column's east edge
# The hub sits at the stack's centre height, so that its four register sets
# see equal wires to the partitions, and south of the keep-out. Global
# placement diverges (GPL-0305) with a region on this flow, so the registers
# are set on legal sites here, on every other row, and kept FIRM. This runs
# after the macro placer, which refuses fixed standard cells.
set hub_flops {}
foreach inst [$block getInsts] {
  if {[string match u_bin_broadcast/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend hub_flops $inst
  }
}
if {[llength $hub_flops] == 0} {
  error "hub: no broadcast hub registers found under u_bin_broadcast"
}
set hub_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hub_flops]
set hub_width 120.0
set hub_right [expr {$column_left - 20.0}]
set hub_left [expr {$hub_right - $hub_width}]
set flop_width [expr {[[[lindex $hub_flops 0] getMaster] getWidth] / double($micron)}]
set hub_pitch [expr {ceil(($flop_width + 2.4) / 0.48) * 0.48}]
set per_row [expr {int($hub_width / $hub_pitch)}]
set rows_needed [expr {int(ceil([llength $hub_flops] / double($per_row)))}]
set hub_rows {}
foreach row [$block getRows] {
  lappend hub_rows [list [lindex [$row getOrigin] 1] $row]
}
set hub_rows [lsort -integer -index 0 $hub_rows]
set middle_index [lsearch -integer -index 0 -sorted -bisect $hub_rows [dbu [expr {$die_height / 2.0}]]]
set first_index [expr {$middle_index + $rows_needed}]
set index 0
for {set row_index $first_index} {$index < [llength $hub_flops]} {incr row_index -2} {
  lassign [lindex $hub_rows $row_index] row_y row
  set row_x [lindex [$row getOrigin] 0]
  for {set slot 0} {$slot < $per_row && $index < [llength $hub_flops]} {incr slot} {
    set x [expr {$hub_left + $slot * $hub_pitch}]
    set x [expr {$row_x + round(([dbu $x] - $row_x) / double([dbu 0.48])) * [dbu 0.48]}]
    set inst [lindex $hub_flops $index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
}
set hub_top [expr {[lindex $hub_rows $first_index 0] / double($micron) + 3.78}]
set hub_bottom [expr {$row_y / double($micron)}]
if {$hub_top > $keepout_bottom} {
  error "hub: the hub reaches the keep-out"
}
puts [format "hub: %d registers placed at x %.2f to %.2f, y %.2f to %.2f" \
  [llength $hub_flops] $hub_left $hub_right $hub_bottom $hub_top]

# Place the SRAM read registers at their pins
source $::env(PROJECT)/flow/scripts/read_registers.tcl
