# Detailed routing that keeps the clock trunks whole
#
# A second detailed route on a routed block reads the trunk wires under their
# non-default rule as violations, rips them up and leaves some open. With the
# rule taken off, the router keeps their paths but writes back every trunk it
# touched at the default 0.20 um width (349 of 371 trunk nets on the routed
# top). It can also rip up a trunk wire beside new cells and put nothing back
# (clknet_7_88_0_clk_regs on the top's second pass). Routing the changed
# trunks again from nothing under the rule, in a routed design, left 340
# spacing markers between trunk wires that the router did not see.
#
# So each trunk wire is copied before the router runs, into the net's global
# wire, which the detailed router neither reads nor writes. Afterwards a trunk
# whose centre lines are unchanged gets its copy back, at its full width. A
# trunk whose paths the router really changed is routed again from nothing
# under its rule, and the check repeats.
#
# The procedure fails if a trunk is still changed after the last round.
#
# Since the router sees a trunk at 0.20 um, a net that it routes beside a
# trunk can come closer to the trunk's drawn 0.40 um edge than the spacing
# table allows (one Metal5 wire 0.12 um away after the partition's ECO).
# trunk_clearance_conflicts measures the wires on Metal4 and Metal5 against
# the trunks' drawn shapes, and trunk_clearance.tcl routes a net that is too
# close again with the stretch beside the trunk blocked on its layer. In a
# trial, a blockage made after the router's first run in the session was
# ignored and the net came back to the same place, while the same blockage
# made before the first run moved it one track clear. So the clearance runs
# in a session of its own, before any other detailed route there.

# Trunk nets: the nets that carry a non-default rule
proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The centre lines and vias of a net's wire, whatever their width
proc trunk_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set lines {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [[$path_shape cget -layer] getName]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        lappend lines "$layer V $x0 $y0 $x1 $y1"
      } elseif {$x1 - $x0 >= $y1 - $y0} {
        lappend lines "$layer H $x0 $x1 [expr {($y0 + $y1) / 2}]"
      } else {
        lappend lines "$layer U $y0 $y1 [expr {($x0 + $x1) / 2}]"
      }
    }
  }
  return [join [lsort -unique $lines] ";"]
}

proc trunk_signatures {nets} {
  set signatures [dict create]
  foreach net $nets {
    dict set signatures [$net getName] [trunk_wire_signature $net]
  }
  return $signatures
}

# Copy each trunk's wire into its global wire
proc trunk_save {nets} {
  foreach net $nets {
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
    set copy [odb::dbWire_create $net 1]
    if {[$net getWire] ne "NULL"} {
      $copy append [$net getWire]
    }
  }
}

# Put a trunk's copy back in place of its wire
proc trunk_restore {net} {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} {
    error "trunk_guard: no copy of the wire of [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append $copy
}

proc trunk_drop_copies {nets} {
  foreach net $nets {
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
  }
}

# Metal boxes of a net's wire on the given layers, vias' pads included, as
# lists {layer xl yl xh yh} in database units
proc wire_metal_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$path_shape cget -point]
        set x [$origin getX]
        set y [$origin getY]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[lsearch -exact $layers $layer] >= 0} {
            lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        set layer [[$path_shape cget -layer] getName]
        if {[lsearch -exact $layers $layer] >= 0} {
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}

# Spacing between two boxes on one layer: {distance parallel_run width}
proc box_spacing {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b layer bx0 by0 bx1 by1
  set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
  set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
  if {$gap_x < 0 && $gap_y < 0} {
    return [list 0 [expr {-max($gap_x, $gap_y)}] $width]
  } elseif {$gap_x >= 0 && $gap_y >= 0} {
    return [list [expr {hypot($gap_x, $gap_y)}] 0 $width]
  } elseif {$gap_x < 0} {
    return [list $gap_y [expr {-$gap_x}] $width]
  }
  return [list $gap_x [expr {-$gap_y}] $width]
}

# The router sees a trunk wire at the default width (see above), so a wire
# of another net that it lays beside a trunk can break the spacing to the
# trunk's drawn edge. Returns {net box} for each wire or via pad on Metal4 or
# Metal5 that is closer to a trunk's drawn shape than the technology's spacing
# table allows. Restored trunks are not judged against each other: their
# wires are those of the first route, drawn under the rule.
proc trunk_clearance_conflicts {block nets {fresh {}}} {
  set tech [$block getTech]
  set layers {Metal4 Metal5}
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set index [dict create]
  set trunk_names [dict create]
  foreach net $nets {
    dict set trunk_names [$net getName] [expr {[lsearch -exact $fresh $net] >= 0}]
    foreach box [wire_metal_boxes $net $layers] {
      lassign $box layer x0 y0 x1 y1
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          dict lappend index "$layer $bx $by" [list [$net getName] $box]
        }
      }
    }
  }
  set conflicts {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set restored_trunk [expr {[dict exists $trunk_names $name] && ![dict get $trunk_names $name]}]
    if {$restored_trunk} {
      continue
    }
    foreach box [wire_metal_boxes $net $layers] {
      lassign $box layer x0 y0 x1 y1
      set seen [dict create]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $index "$layer $bx $by"]} {
            continue
          }
          foreach entry [dict get $index "$layer $bx $by"] {
            lassign $entry trunk trunk_box
            if {$trunk eq $name || [dict exists $seen $entry]} {
              continue
            }
            dict set seen $entry 1
            lassign [box_spacing $box $trunk_box] distance parallel width
            set rule [[$tech findLayer $layer] getSpacing $width $parallel]
            if {$distance < $rule} {
              lappend conflicts [list $net $box $trunk_box]
            }
          }
        }
      }
    }
  }
  return $conflicts
}

# A stretch that overlaps one of the net's pins on its own layer is not
# blocked, so that the router can still reach the pin. A cell's pin counts by
# its outline if the pin has a shape on that layer (standard cells' pins are
# on Metal1 only; the kit SRAMs' signal pins on Metal2).
proc box_on_pin {net box} {
  lassign $box layer x0 y0 x1 y1
  set pins {}
  foreach iterm [$net getITerms] {
    set on_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne "NULL" && [[$pin_box getTechLayer] getName] eq $layer} {
          set on_layer 1
        }
      }
    }
    if {$on_layer} {
      set bbox [$iterm getBBox]
      lappend pins [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] ne "NULL" && [[$pin_box getTechLayer] getName] eq $layer} {
          lappend pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        }
      }
    }
  }
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
      return 1
    }
  }
  return 0
}

# Block the part of a conflicting box that runs beside the trunk, on its own
# layer, and take the net's wire away so that the router lays it elsewhere.
proc block_conflicts {block conflicts} {
  set tech [$block getTech]
  set reach [$block getDbUnitsPerMicron]
  set obstructions {}
  set nets [dict create]
  set stretches [dict create]
  foreach conflict $conflicts {
    lassign $conflict net box trunk_box
    lassign $box layer x0 y0 x1 y1
    lassign $trunk_box trunk_layer tx0 ty0 tx1 ty1
    dict set nets $net 1
    set stretch [list $layer [expr {max($x0, $tx0 - $reach)}] [expr {max($y0, $ty0 - $reach)}] \
      [expr {min($x1, $tx1 + $reach)}] [expr {min($y1, $ty1 + $reach)}]]
    if {![dict exists $stretches $stretch] && ![box_on_pin $net $stretch]} {
      dict set stretches $stretch 1
      lassign $stretch layer x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [dict keys $nets] $obstructions]
}

# Run the detailed router with the given arguments and keep the trunks.
# Returns the number of trunk nets that had to be routed again.
proc route_keeping_trunks {block rule_name router_args {max_rounds 3}} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    error "trunk_guard: no non-default rule $rule_name"
  }
  set nets [trunk_nets $block]
  if {[llength $nets] == 0} {
    error "trunk_guard: no trunk nets under $rule_name"
  }
  set before [trunk_signatures $nets]
  set rerouted 0
  set fresh {}
  for {set round 0} {$round <= $max_rounds} {incr round} {
    # Route with the rule off every trunk that is not routed from nothing
    trunk_save $nets
    foreach net $nets {
      if {[lsearch -exact $fresh $net] < 0} {
        $net setNonDefaultRule NULL
      }
    }
    detailed_route {*}$router_args
    foreach net $nets {
      $net setNonDefaultRule $rule
    }

    # Trunks routed from nothing in this round are the new reference
    foreach net $fresh {
      dict set before [$net getName] [trunk_wire_signature $net]
    }

    # Give back the copies of trunks whose paths stand
    set changed {}
    set restored 0
    foreach net $nets {
      if {[lsearch -exact $fresh $net] >= 0} {
        continue
      }
      if {[trunk_wire_signature $net] ne [dict get $before [$net getName]]} {
        lappend changed $net
      } else {
        trunk_restore $net
        incr restored
      }
    }
    trunk_drop_copies $nets
    puts "trunk_guard: round $round, $restored trunk wires given back at full width,\
      [llength $changed] trunk nets changed by the router: [lmap net $changed {$net getName}]"
    if {[llength $changed] == 0} {
      set conflicts [trunk_clearance_conflicts $block $nets $fresh]
      puts "trunk_guard: [llength $conflicts] Metal4/Metal5 shapes too close to a trunk\
        (cleared by trunk_clearance.tcl in a session of its own)"
      return $rerouted
    }
    if {$round == $max_rounds} {
      break
    }

    # Route the changed trunks again from nothing, under their rule
    global_route -start_incremental
    foreach net $changed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set fresh $changed
    incr rerouted [llength $changed]
  }
  error "trunk_guard: trunk nets still changed after $max_rounds rounds: [lmap net $changed {$net getName}]"
}

# Trunk wire length on Metal4 and Metal5 by drawn width, in um
proc trunk_widths {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set lengths [dict create]
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [[$path_shape cget -layer] getName]
        if {[$shape isVia] || ($layer ne "Metal4" && $layer ne "Metal5")} {
          continue
        }
        set width [format %.2f [expr {min([$shape getDX], [$shape getDY]) / $micron}]]
        set length [expr {max([$shape getDX], [$shape getDY]) / $micron}]
        if {[dict exists $lengths $width]} {
          set length [expr {[dict get $lengths $width] + $length}]
        }
        dict set lengths $width $length
      }
    }
  }
  return $lengths
}
