# Partition timing views

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)

# Load one corner only
foreach lib [lsort [glob $::env(LONGLIFE_LIB)/*_${corner}.lib]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/${stage}.odb

# Read the functional constraints without port drivers
# Once the partition is routed, its extracted parasitics and its built tree
# give the arcs, so the views carry the tree's latency to the top.
set ::env(TIMING_VIEW) 1
if {[file exists $::env(RESULTS_DIR)/${stage}.spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT)/flow/constraints/channel_group.sdc
  read_spef $::env(RESULTS_DIR)/${stage}.spef
} else {
  read_sdc $::env(PROJECT)/flow/constraints/channel_group.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Set each input's transition from the top
# write_timing_model takes every setup and hold constraint at the input
# transition of this session. Each setup constraint is written at the
# largest transition that the routed top gives at that pin over the four
# instances, and each hold constraint at the smallest.
source $::env(PROJECT)/flow/constraints/channel_group_transitions.tcl
set transitions [dict get $input_transitions $corner]
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![dict exists $transitions $name]} {
    error "write_views: no transition for input $name at $corner"
  }
  lassign [dict get $transitions $name] largest smallest
  set_input_transition -max $largest $port
  set_input_transition -min $smallest $port
}
puts "write_views: [dict size $transitions] input transitions for $corner"

# Write the views
# The source latency is zeroed because write_timing_model adds it to every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/channel_group_${corner}.lib
write_timing_model -library_name channel_group_${corner} $view

# Measure each input's constraints again with the derates
# write_timing_model times the paths from the inputs without the session's
# timing derates, on the data and on the clock alike, so its setup and hold
# constraints were each about 0.2 ns optimistic at the aged slow corner.
# Each one is taken again from the worst path of a normal search, with the
# clock uncertainty set to zero because the top adds its own.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks core_clk] period]
set constraints [dict create]
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  foreach edge {rise fall} {
    foreach {delay type} {max setup min hold} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set points [get_property $path_end points]
        set arrival [get_property [lindex $points end] arrival]
        set data [expr {$arrival - [get_property [lindex $points 0] arrival]}]
        if {$delay eq "max"} {
          set required [expr {$arrival + [get_property $path_end slack]}]
          set margin [expr {$data - ($required - $period)}]
        } else {
          set required [expr {$arrival - [get_property $path_end slack]}]
          set margin [expr {$required - $data}]
        }
        set key $name,$type,$edge
        if {![dict exists $constraints $key] || $margin > [dict get $constraints $key]} {
          dict set constraints $key $margin
        }
      }
    }
  }
}

# Write them into the view
set file [open $view]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set edge ""
set written 0
set patched {}
foreach line $lines {
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
    set type ""
    if {[regexp {^(setup|hold)_(\w+)$} $timing_type -> check clock_edge]} {
      if {$clock_edge ne "rising"} {
        error "write_views: $pin has a $timing_type constraint"
      }
      set type $check
    }
  } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
    set key $pin,$type,$edge
    if {![dict exists $constraints $key]} {
      error "write_views: no $type path from $pin on a $edge edge"
    }
    set line [format "%s%.5f%s" $head [dict get $constraints $key] $tail]
    dict set constraints $key written
    incr written
  }
  lappend patched $line
}
dict for {key value} $constraints {
  if {$value ne "written"} {
    error "write_views: the view has no constraint $key"
  }
}
set file [open $view w]
puts -nonewline $file [join $patched \n]
close $file
puts "write_views: $written input constraints measured with the derates"
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/channel_group.lef
puts "write_views: channel_group_${corner}.lib from ${stage}"
