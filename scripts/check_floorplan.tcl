# Floorplan and scan check

source [file join [file dirname [info script]] check_result.tcl]

proc finish {} {
  if {$::failures > 0} {
    puts "check_floorplan: $::failures failures"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

proc box_um {box} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Read the database and the flow's settings
foreach name {CHECK_LEVEL CHECK_OUTLINE CHECK_DB CHECK_MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
set outline $::env(CHECK_OUTLINE)
if {$outline ni {release compact}} {
  puts "FAIL setting CHECK_OUTLINE is $outline, not release or compact"
  exit 2
}
puts "check_floorplan: $level, $outline outline, from $::env(CHECK_DB)"
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL database cannot be read: $message"
  exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the routing layers
set routing_levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_levels [$layer getName] [$layer getRoutingLevel]
  }
}
set top_layer $::env(CHECK_MAX_ROUTING_LAYER)
if {![dict exists $routing_levels $top_layer]} {
  result 0 routing_layers "MAX_ROUTING_LAYER $top_layer is not a routing layer"
} else {
  result [expr {[dict get $routing_levels $top_layer] <= [dict get $routing_levels Metal5]}] \
    routing_layers "MAX_ROUTING_LAYER is $top_layer, limit Metal5"
}

# Check that every register is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[string match sg13g2_sdf* $master_name]} {
    lappend scan_flops $inst
  } elseif {![string match sg13g2_slgcp* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
result [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] other registers [lrange $plain 0 2]"

# Find the scan flop behind a net, through buffers and delay cells
proc chain_source {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "Q"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $depth < 8} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [chain_source $input [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# Is the block routed
proc has_routing {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Trace the chains from scan input to scan flop
# A flop whose SCD is driven by another scan flop continues that flop's chain.
# A database whose SCD pins are still tied to their own Q fails.
set next_of [dict create]
set has_previous [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source [chain_source $net 0]
  if {$source ne "" && $source ne $inst} {
    dict set next_of [$source getName] [$inst getName]
    dict set has_previous [$inst getName] 1
  }
}
if {[dict size $next_of] == 0} {
  result 0 chains "not stitched, every SCD is tied to its own Q"
} else {
  set longest 0
  set chains 0
  dict for {head unused} $next_of {
    if {[dict exists $has_previous $head]} {
      continue
    }
    incr chains
    set length 1
    set current $head
    while {[dict exists $next_of $current] && $length <= 100000} {
      set current [dict get $next_of $current]
      incr length
    }
    set longest [expr {max($longest, $length)}]
  }
  result [expr {$chains > 0 && $longest <= 250}] chains "$chains chains, longest $longest flops, limit 250"
}

# Find the pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

proc check_sides {pattern side} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend wrong "[$bterm getName] unplaced"
    } elseif {[pin_side $bterm] ne $side} {
      lappend wrong "[$bterm getName] [pin_side $bterm]"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count pins, expected $side, [llength $wrong] wrong [lrange $wrong 0 2]"
}

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$level eq "channel_group"} {

  # Check the partition's utilization
  # Placement repair adds about one point to the 54% planned at synthesis.
  # Fill cells are left out. The 54% rule holds for the placed database; the
  # clock tree and the repairs add to it later, so a routed database's figure
  # is printed only.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {[has_routing $block]} {
    puts [format "INFO utilization                  %.1f%% of %.0f um2 after routing, not judged" $utilization $core_area]
  } else {
    result [expr {abs($utilization - 54.0) <= 3.0}] utilization \
      [format "%.1f%% of %.0f um2, planned 54%% within 3 points" $utilization $core_area]
  }

  # Check the banks along the north edge and the weights in the south-west
  set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set banks [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
  set weights [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
  result [expr {[llength $banks] == 2 && [llength $weights] == 1}] macros \
    "[llength $banks] banks and [llength $weights] weight SRAMs, expected 2 and 1"
  foreach inst $banks {
    set box [$inst getBBox]
    set north [expr {[um [$core yMax]] - [um [$box yMax]] <= $row}]
    result [expr {[$inst getOrient] eq "R0" && $north}] "bank orientation" \
      "[$inst getName] [$inst getOrient] [box_um $box], expected R0 on the north edge"
  }
  foreach inst $weights {
    set box [$inst getBBox]
    set corner [expr {[um [$box xMin]] - [um [$core xMin]] <= $row && [um [$box yMin]] - [um [$core yMin]] <= $row}]
    result [expr {[$inst getOrient] eq "MX" && $corner}] "weight orientation" \
      "[$inst getName] [$inst getOrient] [box_um $box], expected MX in the south-west corner"
  }

  # Check the partition's pin sides
  check_sides bin_* west
  check_sides cfg_* west
  check_sides clk west
  check_sides m_axis_* east

} elseif {$level eq "channelizer"} {

  # Check the outline
  set aspect [expr {$die_width / $die_height}]
  result [expr {abs($aspect - 1.4) <= 0.05}] outline \
    [format "%.2f x %.2f um, aspect %.3f, expected 1.40 within 0.05" $die_width $die_height $aspect]

  # Find the keep-out among the hard placement blockages
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([um [$box getDX]] - 150.0) < 0.5 && abs([um [$box getDY]] - 150.0) < 0.5} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    result 0 keepout "no 150 x 150 um hard placement blockage"
    finish
  }
  set x0 [$keepout xMin]
  set y0 [$keepout yMin]
  set x1 [$keepout xMax]
  set y1 [$keepout yMax]
  set centre_x [um [expr {($x0 + $x1) / 2.0}]]
  set centre_y [um [expr {($y0 + $y1) / 2.0}]]
  set place_ok [expr {abs($centre_x - 0.35 * $die_width) <= 1.0 && abs($centre_y - 0.60 * $die_height) <= 1.0}]
  result $place_ok keepout_position [format "centre (%.2f, %.2f), expected (%.2f, %.2f) within 1 um" \
    $centre_x $centre_y [expr {0.35 * $die_width}] [expr {0.60 * $die_height}]]

  # Check that the keep-out blocks every routing layer
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  dict for {layer unused} $routing_levels {
    if {$layer ni $blocked} {
      lappend open_layers $layer
    }
  }
  result [expr {[llength $open_layers] == 0}] keepout_routing \
    "[dict size $routing_levels] routing layers, open: [join $open_layers {, }]"

  # Check that nothing is placed or drawn inside the keep-out
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_instances "[llength $inside] instances overlap [lrange $inside 0 2]"
  set grid_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $x0 $y0 $x1 $y1]} {
          incr grid_shapes
        }
      }
    }
  }
  result [expr {$grid_shapes == 0}] keepout_grid "$grid_shapes supply shapes inside the keep-out"

  # Check the partition column and its channels
  set partitions [instances_of channel_group]
  if {[llength $partitions] != 4} {
    result 0 partitions "[llength $partitions] channel_group instances, expected 4"
    finish
  }
  set column_left [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
  set corridor [um [expr {$column_left - $x1}]]
  result [expr {$corridor >= 130.0}] corridor [format "%.2f um, at least 130 um" $corridor]
  set order_ok 1
  set channels {}
  for {set index 0} {$index < 4} {incr index} {
    set box [[lindex $partitions $index] getBBox]
    if {[$box xMin] != $column_left} {
      set order_ok 0
    }
    if {$index > 0} {
      set upper [[lindex $partitions [expr {$index - 1}]] getBBox]
      set channel [um [expr {[$upper yMin] - [$box yMax]}]]
      lappend channels [format %.2f $channel]
      if {$channel <= 0.0 || $channel > 35.0} {
        set order_ok 0
      }
    }
  }
  set names [lmap inst $partitions {$inst getName}]
  result $order_ok partition_column "[join $names {, }] north to south in one column, channels [join $channels {, }] um, at most 35"
  set east_gap [um [expr {[$die xMax] - [[[lindex $partitions 0] getBBox] xMax]}]]
  result [expr {$east_gap <= 50.0}] partition_east_edge [format "%.2f um from the east edge" $east_gap]

  # Check the top's pin sides
  check_sides dig_* west
  check_sides m_axis* east
  check_sides s_axi_* south
  check_sides clk south
  check_sides rst_n south
  check_sides scan_* south
  set clock_box [[$block findBTerm clk] getBBox]
  set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]]
  result [expr {$clock_x > [um $x1] && $clock_x < [um $column_left]}] clock_pin \
    [format "x %.2f, corridor %.2f to %.2f" $clock_x [um $x1] [um $column_left]]

  # Check that no pin lies below or above the partition column
  # The partitions' abstracts close Metal1 to TopMetal1 and leave about 40 um
  # to the south and north edges. The released outline has scan pins below
  # the column, so the item is judged for the compact outline only.
  set column_right [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
  set column_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bterm getBBox]
    if {[pin_side $bterm] in {south north} && [$box xMax] > $column_left && [$box xMin] < $column_right} {
      lappend column_pins [$bterm getName]
    }
  }
  set detail [format "%d pins on the south or north edge within x %.2f to %.2f, expected none %s" \
    [llength $column_pins] [um $column_left] [um $column_right] [lrange $column_pins 0 2]]
  if {$outline eq "compact"} {
    result [expr {[llength $column_pins] == 0}] column_pins $detail
  } else {
    puts [format "INFO %-30s %s, not judged for the %s outline" column_pins $detail $outline]
  }

  # Check that each stream leaves level with its own partition
  set previous_low ""
  for {set index 0} {$index < 4} {incr index} {
    set part_box [[lindex $partitions $index] getBBox]
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
      if {![string match m_axis${index}_* [$bterm getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    if {$low eq ""} {
      result 0 "stream $index" "no m_axis${index}_ pins"
      continue
    }
    set level_ok [expr {$low >= [$part_box yMin] && $high <= [$part_box yMax]}]
    set order_ok [expr {$previous_low eq "" || $high < $previous_low}]
    set order [expr {$index == 0 ? "northmost" : "south of stream [expr {$index - 1}]"}]
    result [expr {$level_ok && $order_ok}] "stream $index" \
      [format "y %.2f to %.2f beside %s, %s" [um $low] [um $high] [lindex $names $index] $order]
    set previous_low $low
  }

} else {
  puts "FAIL level $level is not channel_group or channelizer"
  exit 2
}

finish
