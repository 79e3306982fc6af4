# Clearance between the clock trunks and other nets, after the ECO
#
# Runs in a session of its own (see trunk_guard.tcl). Measures every wire and
# via pad on Metal4 and Metal5 against the trunks' drawn shapes. If none is
# too close, it prints "trunk_clearance: clear" and writes nothing. Otherwise
# it blocks the stretch beside the trunk on its layer (both sides of the
# trunk from the second round), takes each such net's
# wire away, routes it again (the trunks kept by route_keeping_trunks),
# removes the blockages and writes the database back. The make rule runs it
# until it prints the line above, and fails if a fourth session still finds a
# net too close.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT)/flow/scripts/trunk_guard.tcl
set block [ord::get_db_block]
set nets [trunk_nets $block]
if {[llength $nets] == 0} {
  error "trunk_clearance: no trunk nets"
}

set conflicts [trunk_clearance_conflicts $block $nets]
if {[llength $conflicts] == 0} {
  puts "trunk_clearance: clear, no Metal4/Metal5 shape too close to the [llength $nets] trunk nets"
  exit 0
}
foreach conflict $conflicts {
  lassign $conflict net box trunk_box
  puts "trunk_clearance: [$net getName] $box too close to trunk shape $trunk_box"
}

# Block both sides of the trunk from the second round
# The first round blocks only the conflicting wire. From the second round on
# each side of the trunk along the conflict is blocked, from a tenth of a
# micron off the trunk's edge to a micron out, too narrow a gap for a wire,
# because the router had moved a wire to the trunk's other side, just as
# close, in each round (scan_out[60] in run channelizer_route_7).
if {[info exists ::env(CLEARANCE_ROUND)] && $::env(CLEARANCE_ROUND) > 1} {
  set reach [$block getDbUnitsPerMicron]
  set gap [expr {$reach / 10}]
  set sides {}
  foreach conflict $conflicts {
    lassign $conflict net box trunk_box
    lassign $box layer x0 y0 x1 y1
    lassign $trunk_box trunk_layer tx0 ty0 tx1 ty1
    if {$tx1 - $tx0 < $ty1 - $ty0} {
      lappend sides [list $net [list $layer [expr {$tx0 - $reach}] $y0 [expr {$tx0 - $gap}] $y1] $trunk_box] \
                    [list $net [list $layer [expr {$tx1 + $gap}] $y0 [expr {$tx1 + $reach}] $y1] $trunk_box]
    } else {
      lappend sides [list $net [list $layer $x0 [expr {$ty0 - $reach}] $x1 [expr {$ty0 - $gap}]] $trunk_box] \
                    [list $net [list $layer $x0 [expr {$ty1 + $gap}] $x1 [expr {$ty1 + $reach}]] $trunk_box]
    }
  }
  set conflicts $sides
}

global_route -start_incremental
lassign [block_conflicts $block $conflicts] blocked obstructions
global_route -end_incremental
puts "trunk_clearance: [llength $blocked] nets routed again, [llength $obstructions] stretches blocked"
set router_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/trunk_clearance_drc.rpt]
set retrunked [route_keeping_trunks $block clock_trunk $router_args]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set left [trunk_clearance_conflicts $block $nets]
puts "trunk_clearance: [llength $left] shapes still too close, $retrunked trunk nets routed again"
check_antennas -report_file $::env(REPORTS_DIR)/trunk_clearance_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
