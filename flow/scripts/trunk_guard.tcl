# Detailed routing that keeps the clock trunks whole
#
# A second detailed route on a routed block reads the trunk wires under their
# non-default rule as violations, rips them up and leaves some open. Taken
# without the rule, the wires stand as they are, but the router still rips up
# trunk wires next to the violations that new and moved cells bring, and it
# left two trunk nets of the routed top open that way (clknet_7_88_0_clk_regs
# lost its Metal4 run to a leaf buffer). So each trunk wire is read before the
# router runs and again after it. A trunk net whose wire changed is routed
# again from nothing under its rule, with the rule taken off every other
# trunk net, and the check repeats. The procedure fails if a trunk net is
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

# The decoded wire of a net, as a string that changes with any shape or via
proc trunk_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set sig {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        lappend sig P[[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lappend sig [$decoder getPoint]
      } \
      $odb::dbWireDecoder_VIA {
        lappend sig V[[$decoder getVia] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend sig T[[$decoder getTechVia] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lappend sig R
      } \
      default {
        lappend sig O$op
      }
  }
  return [join $sig " "]
}

proc trunk_signatures {nets} {
  set sigs [dict create]
  foreach net $nets {
    dict set sigs [$net getName] [trunk_wire_signature $net]
  }
  return $sigs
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
  # The first round routes with every trunk taken as it stands.
  set fresh {}
  for {set round 0} {$round <= $max_rounds} {incr round} {
    foreach net $nets {
      if {[lsearch -exact $fresh $net] < 0} {
        $net setNonDefaultRule NULL
      }
    }
    detailed_route {*}$router_args
    foreach net $nets {
      $net setNonDefaultRule $rule
    }
    # Trunks routed from nothing in this round are the new reference.
    foreach net $fresh {
      dict set before [$net getName] [trunk_wire_signature $net]
    }
    set changed {}
    foreach net $nets {
      if {[lsearch -exact $fresh $net] >= 0} {
        continue
      }
      if {[trunk_wire_signature $net] ne [dict get $before [$net getName]]} {
        lappend changed $net
      }
    }
    puts "trunk_guard: round $round, [llength $changed] trunk nets changed by the router: [lmap net $changed {$net getName}]"
    if {[llength $changed] == 0} {
      return $rerouted
    }
    if {$round == $max_rounds} {
      break
    }
    # Route the changed trunks again from nothing, under their rule.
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
