# SRAM read registers at the pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place each SRAM's read flops on the rows in front of its pin edge
# The long-life views hold a DOUT pin to 51 fF. Left to the global placer, the
# read flops land up to 500 um from the pins and the resizer buffers the DOUT
# nets, which costs the two-port read about 0.5 ns. Each flop is set here at
# its pin's x, on the first free row past the 10 um clearance strip, and kept
# FIRM. This must run after the macro placer, which refuses fixed cells.
set pin_clearance [expr {round(10.0 * $micron)}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }

  # Find the flop behind each DOUT pin
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "read_registers: [$inst getName]/[[$iterm getMTerm] getName] does not drive one flop"
    }
    set box [$iterm getBBox]
    lappend pairs [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $loads 0] getInst]]
  }
  set pairs [lsort -integer -index 0 $pairs]

  # Take the three rows nearest the pin edge
  set box [$inst getBBox]
  set candidates {}
  if {[$inst getOrient] in {R0 MY}} {
    foreach entry [lreverse $rows] {
      if {[lindex $entry 0] + [[[lindex $entry 1] getSite] getHeight] <= [$box yMin] - $pin_clearance} {
        lappend candidates [lindex $entry 1]
      }
    }
  } else {
    foreach entry $rows {
      if {[lindex $entry 0] >= [$box yMax] + $pin_clearance} {
        lappend candidates [lindex $entry 1]
      }
    }
  }
  set candidates [lrange $candidates 0 2]
  if {[llength $candidates] < 3} {
    error "read_registers: no free rows in front of [$inst getName]"
  }

  # Fill the rows from west to east, each flop on the first row free at its x
  set free_x [dict create]
  foreach row $candidates {
    dict set free_x $row [lindex [$row getOrigin] 0]
  }
  foreach pair $pairs {
    lassign $pair pin_x flop
    set width [[$flop getMaster] getWidth]
    set chosen ""
    foreach row $candidates {
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site}]
      if {$x >= [dict get $free_x $row]} {
        set chosen $row
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $candidates 0]
      foreach row $candidates {
        if {[dict get $free_x $row] < [dict get $free_x $chosen]} {
          set chosen $row
        }
      }
      set x [dict get $free_x $chosen]
    }
    $flop setOrient [$chosen getOrient]
    $flop setLocation $x [lindex [$chosen getOrigin] 1]
    $flop setPlacementStatus FIRM
    dict set free_x $chosen [expr {$x + $width}]
  }
  puts "read_registers: [llength $pairs] read flops of [$inst getName] placed at its pins"
}
