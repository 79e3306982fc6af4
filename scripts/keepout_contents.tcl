# What the routed top leaves inside the monitor keep-out

proc refuse {message} {
  puts "FAIL cannot run: $message"
  puts "keepout: not judged"
  exit 2
}

foreach name {KEEPOUT_DB KEEPOUT_BOX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "setting $name is not given"
  }
}
if {![file readable $::env(KEEPOUT_DB)]} {
  refuse "database $::env(KEEPOUT_DB) is missing"
}
if {[llength $::env(KEEPOUT_BOX)] != 4} {
  refuse "KEEPOUT_BOX must be x0 y0 x1 y1 in um, not '$::env(KEEPOUT_BOX)'"
}
read_db $::env(KEEPOUT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lmap value $::env(KEEPOUT_BOX) {expr {round($value * $units)}}] x0 y0 x1 y1
set failures 0

proc result {ok item detail} {
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

# Overlap with positive area, so that a shape ending on the edge stays out
proc inside {xmin ymin xmax ymax} {
  expr {$xmin < $::x1 && $xmax > $::x0 && $ymin < $::y1 && $ymax > $::y0}
}

proc count {kind layer} {
  dict incr ::found "$layer $kind"
}

# Find the keep-out blockage
set matched 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
    set matched 1
  }
}
result $matched keepout_box "x [um $x0] to [um $x1], y [um $y0] to [um $y1] um[expr {$matched ? {, a hard placement blockage} : {, no hard placement blockage there}}]"

# Find the routing blockage on each layer
set routing {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}

# Count the instances
set found {}
set instances {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend instances [$inst getName]
  }
}

# Count the signal wires and vias
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        count signal [[$via getBottomLayer] getName]
        count signal [[$via getTopLayer] getName]
      } else {
        count signal [[$shape getTechLayer] getName]
      }
    }
  }
}

# Count the supply shapes
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        count supply [[$via getBottomLayer] getName]
        count supply [[$via getTopLayer] getName]
      } else {
        count supply [[$box getTechLayer] getName]
      }
    }
  }
}

# Count the pins and the fill
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        count pin [[$box getTechLayer] getName]
      }
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    count fill [[$fill getTechLayer] getName]
  }
}

# Report each layer
puts [format "%-10s %-8s %7s %7s %5s %5s" layer blocked signal supply pin fill]
set layers [lsort -unique [concat $routing [lmap key [dict keys $found] {lindex $key 0}]]]
foreach layer $layers {
  set row [list $layer [expr {$layer in $blocked ? "yes" : "no"}]]
  foreach kind {signal supply pin fill} {
    lappend row [expr {[dict exists $found "$layer $kind"] ? [dict get $found "$layer $kind"] : 0}]
  }
  puts [format "%-10s %-8s %7s %7s %5s %5s" {*}$row]
}
set open_layers [lmap layer $routing {if {$layer in $blocked} continue; set layer}]
result [expr {[llength $open_layers] == 0}] keepout_blocked \
  "[expr {[llength $routing] - [llength $open_layers]}] of [llength $routing] routing layers blocked over the box[expr {[llength $open_layers] ? ", open: [join $open_layers {, }]" : ""}]"
result [expr {[llength $instances] == 0}] keepout_instances "[llength $instances] instances inside [lrange $instances 0 2]"
set shapes 0
dict for {key value} $found {
  incr shapes $value
}
result [expr {$shapes == 0}] keepout_shapes "$shapes wire, via, pin and fill shapes inside"
if {$failures > 0} {
  puts "keepout: FAIL ($failures items)"
  exit 1
}
puts "keepout: PASS, nothing inside on any layer"
exit 0
