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
# under its rule, and the check repeats. The procedure fails if a trunk is
# still changed after the last round.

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
