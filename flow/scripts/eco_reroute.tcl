# Legalize and route the cells that an ECO session changed

# Legalize only the new and resized cells, route their nets again through
# the trunk guard and repair antennas within the level's margin, as
# eco_hold.tcl does. before holds each cell's location and master from the
# start of the session. A FIRM cell among the changed ones is legalized too
# and is FIRM again after.
proc eco_legalize_and_route {block before step} {
  set locked {}
  set released {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
    if {$unchanged && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {!$unchanged && $status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  # Route every net of a new, moved or resized cell again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set router_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt]
  set retrunked [route_keeping_trunks $block clock_trunk $router_args]

  # Repair antennas, at most three rounds
  set rounds 0
  set saved_rules {}
  if {[info exists ::env(ANTENNA_MARGIN_PCT)]} {
    source $::env(PROJECT)/flow/scripts/antenna_margin.tcl
    set saved_rules [tighten_antenna_rules $::env(ANTENNA_MARGIN_PCT)]
  }
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    incr retrunked [route_keeping_trunks $block clock_trunk $router_args]
    incr rounds
  }
  if {[llength $saved_rules] > 0} {
    restore_antenna_rules $saved_rules
  }
  puts "$step: [llength $released] FIRM cells legalized, [dict size $touched] nets routed again, $rounds antenna rounds, $retrunked trunk nets routed again"

  # Fill again and join the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log
}
