# Top with the keep-out moved 100 um west

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set shift 100000
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] - 150000) < 500 && abs([$box getDY] - 150000) < 500} {
    set moved [list [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$moved
  }
}
write_db $::env(TARGET_DB)
