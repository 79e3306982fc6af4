# Top on a narrower outline

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round($::env(NARROW_WIDTH) * [$block getDbUnitsPerMicron])}]
set shift [expr {[$die xMax] - $width}]
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] $width [$die yMax]
$block setDieArea $outline

# Keep the column 40 um inside the new east edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $shift}] $y
  }
}

# Centre the keep-out at 35% of the new width
set centre [expr {round(0.35 * $width)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] - 150000) < 500 && abs([$box getDY] - 150000) < 500} {
    set moved [list [expr {$centre - 75000}] [$box yMin] [expr {$centre + 75000}] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$moved
  }
}
write_db $::env(TARGET_DB)
