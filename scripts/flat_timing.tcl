# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts check_result.tcl]
set skew_limit 0.7
set insertion_limit 5.1
set load_name flat_timing
set load_refused "not judged"
source [file join $root scripts flat_load.tcl]

# Silence the common-period warning
# core_clk and dig_clk share no period, and the searches below would repeat
# it for every group although those crossings are bounded by set_max_delay.
suppress_msg 1010

# Check that every loaded net is annotated
# Dangling outputs, such as the tree's dummy loads and unused inputs, carry
# no wire and are left out.
proc has_loads {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set text [quietly {report_parasitic_annotation -report_unannotated}]
set missing {}
set dangling 0
set headings 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr headings
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[has_loads $pin]} {
      lappend missing $name
    } else {
      incr dangling
    }
  } elseif {[string trim $line] ne ""} {
    refuse "unexpected line in the annotation report: $line"
  }
}
if {$headings != 2} {
  refuse "the annotation report has $headings of its 2 headings"
}
result [expr {[llength $missing] == 0}] annotation \
  "[llength $missing] loaded drivers without parasitics [lrange $missing 0 2], $dangling dangling left out"

# Report slack by path group
# The asynchronous group holds recovery and removal, and path delay the
# bounded crossings.
find_timing_paths -path_delay min_max -group_path_count 1
set groups_seen [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set worst [dict create setup "" hold ""]
set total [dict create setup 0.0 hold 0.0]
foreach {check delay} {setup max hold min} {
  foreach group $groups_seen {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $ends] == 0} {
      if {$group in $clock_names} {
        result 0 "$check $group" "no paths"
      }
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    set tns 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
      set value [get_property $end slack]
      if {$value < 0.0} {
        set tns [expr {$tns + $value}]
        incr count
      }
    }
    result [expr {$slack >= 0.0}] "$check $group" \
      [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints, worst at %s" $slack $tns $count $endpoint]
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
    dict set total $check [expr {[dict get $total $check] + $tns}]
  }
  foreach clock $clock_names {
    if {$clock ni $groups_seen} {
      result 0 "$check $clock" "no path group"
    }
  }
}

# Find each sink's clock arrival
# The sinks are the flip-flops and the SRAMs' clock pins; clock gates are
# left out. The arrival is the late one of the sink's active edge, less the
# time of that edge at the clock source.
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne [get_name $clock]} {
      continue
    }
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc is_sram {pin} {
  return [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
}

# List every SRAM clock pin
# The BIST clock pins are tied off and are no sinks.
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match {[AB]_CLK} [get_property $pin lib_pin_name]]} {
        lappend sram_pins [get_full_name $pin]
      }
    }
  }
}
if {[llength $sram_pins] == 0} {
  refuse "no SRAM clock pin in the netlists"
}

# Report skew and insertion by clock domain
# Skew is the spread of the late arrivals at this corner, which leaves out
# the spread between the early and late derates.
sta::worst_slack_cmd max
set skews {}
set insertions {}
set sram_timed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  set unreached {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {![string match sg13g2_*df* [get_property [$pin instance] ref_name]] && ![is_sram $pin]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
    } else {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {[dict size $arrivals] == 0 || [llength $unreached] > 0} {
    result 0 "clock $name" "[dict size $arrivals] sinks timed, [llength $unreached] without an arrival [lrange $unreached 0 2]"
    continue
  }

  # Split the spread between the top's own registers, the partitions' and the SRAMs
  set levels [dict create]
  set srams {}
  dict for {pin arrival} $arrivals {
    set level top
    foreach group $groups {
      if {[string match $group/* $pin]} {
        set level $group
      }
    }
    if {[is_sram [get_pins $pin]]} {
      lappend srams "$pin [ns $arrival]"
      lappend sram_timed $pin
      set level "$level SRAM"
    }
    dict lappend levels $level $arrival
  }
  set spread {}
  dict for {level values} $levels {
    lappend spread [format "%s %d from %s to %s" $level [llength $values] \
      [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
  }
  puts "flat_timing: $name arrivals in ns: [join $spread {; }]"
  if {[llength $srams] > 0} {
    puts "flat_timing: $name SRAM clock pins in ns: [join $srams {; }]"
  }

  set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals]]
  lassign [lrange $sorted 0 1] first_pin first
  lassign [lrange $sorted end-1 end] last_pin last
  set skew [sta::time_sta_ui [expr {$last - $first}]]
  set insertion [sta::time_sta_ui $last]
  lappend skews $name [format %.3f $skew]
  lappend insertions $name [format %.3f $insertion]
  result [expr {$skew <= $skew_limit}] "skew $name" \
    [format "%.3f ns over %d sinks, limit %.1f, earliest %s, latest %s" $skew [dict size $arrivals] $skew_limit $first_pin $last_pin]
  result [expr {$insertion <= $insertion_limit}] "insertion $name" \
    [format "%.3f ns at %s, limit %.1f" $insertion $last_pin $insertion_limit]
}

# Check that every SRAM clock pin was counted
set untimed {}
foreach pin $sram_pins {
  if {$pin ni $sram_timed} {
    lappend untimed $pin
  }
}
result [expr {[llength $untimed] == 0}] "sram clocks" \
  "[expr {[llength $sram_pins] - [llength $untimed]}] of [llength $sram_pins] SRAM clock pins counted as sinks [lrange $untimed 0 2]"

# Write the summary row
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
if {[info exists ::env(FLAT_ROW)] && $::env(FLAT_ROW) ne ""} {
  set columns [list $mode $corner [figure [dict get $worst setup]] [figure [dict get $total setup]] \
    [figure [dict get $worst hold]] [figure [dict get $total hold]]]
  foreach figures [list $skews $insertions] {
    foreach clock {core_clk axi_clk dig_clk} {
      lappend columns [expr {[dict exists $figures $clock] ? [dict get $figures $clock] : "-"}]
    }
  }
  lappend columns $verdict
  set row [open $::env(FLAT_ROW) w]
  puts $row [format "%-6s %-21s %9s %11s %9s %11s %9s %9s %9s %9s %9s %9s  %s" {*}$columns]
  close $row
}
if {$failures > 0} {
  puts "flat_timing: $mode $corner FAIL ($failures items)"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
exit 0
