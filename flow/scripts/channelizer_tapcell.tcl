# Rows of the top around its macros and partitions
#
# cut_rows leaves a row whole when it holds placed cells (ODB-0386), and the
# hub and read registers are placed before it runs: on the routed top, 25
# rows ran through u_group1 and u_group2, so their Metal1 rails crossed the
# partitions' obstructions. Every row that still crosses a block after
# cut_rows is cut here around each block it crosses, and the script fails if
# a row still crosses a block afterwards. The registers stand west of the
# partitions, outside the cuts.
#
# Rows stop 4 um from a block's side: at 2 um, the P-well between the
# overlap buffer SRAM's N-well and the first cells' N-well was under the
# 1.8 um of rule NW.b1.

cut_rows -halo_width_x 4.0

set block [ord::get_db_block]
set halo_x [ord::microns_to_dbu 4.0]
set min_width [ord::microns_to_dbu 4.8]

proc blocks_in_row {blocks row halo_x} {
  set rbox [$row getBBox]
  set cuts {}
  foreach inst $blocks {
    set bb [$inst getBBox]
    if {[$rbox yMin] < [$bb yMax] && [$rbox yMax] > [$bb yMin] \
          && [$rbox xMin] < [$bb xMax] + $halo_x && [$rbox xMax] > [$bb xMin] - $halo_x} {
      lappend cuts [list [expr {[$bb xMin] - $halo_x}] [expr {[$bb xMax] + $halo_x}]]
    }
  }
  return [lsort -integer -index 0 $cuts]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

set cut 0
foreach row [$block getRows] {
  set cuts [blocks_in_row $blocks $row 0]
  if {[llength $cuts] == 0} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set x0 [[$row getBBox] xMin]
  set y0 [[$row getBBox] yMin]
  set orient [$row getOrient]
  set x_end [[$row getBBox] xMax]
  set pieces {}
  set start $x0
  foreach c [blocks_in_row $blocks $row $halo_x] {
    lassign $c lo hi
    # The free piece ends on a site edge at or before the halo.
    set stop [expr {$x0 + (($lo - $x0) / $site_w) * $site_w}]
    if {$stop - $start >= $min_width} {
      lappend pieces [list $start $stop]
    }
    set next [expr {$x0 + (($hi - $x0 + $site_w - 1) / $site_w) * $site_w}]
    if {$next > $start} {
      set start $next
    }
  }
  if {$x_end - $start >= $min_width} {
    lappend pieces [list $start $x_end]
  }
  odb::dbRow_destroy $row
  set k 0
  foreach piece $pieces {
    lassign $piece lo hi
    odb::dbRow_create $block ${name}_c$k $site $lo $y0 $orient HORIZONTAL \
      [expr {($hi - $lo) / $site_w}] $site_w
    incr k
  }
  incr cut
}
puts "channelizer_tapcell: $cut rows cut again around the blocks"

foreach row [$block getRows] {
  if {[llength [blocks_in_row $blocks $row 0]] > 0} {
    error "channelizer_tapcell: row [$row getName] still crosses a block"
  }
}
