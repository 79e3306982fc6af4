# Partition input transitions in the flat top

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts check_result.tcl]
set load_name view_transitions
set load_refused "no transitions written"
source [file join $root scripts flat_load.tcl]
suppress_msg 1010

if {![info exists ::env(TRANSITIONS_OUT)] || $::env(TRANSITIONS_OUT) eq ""} {
  refuse "setting TRANSITIONS_OUT is not given"
}

# List the driver and load pins of a net across the hierarchy
proc leaf_pins {net_name} {
  if {[get_nets -quiet $net_name] eq ""} {
    refuse "no net $net_name"
  }
  set text [quietly [list report_net $net_name]]
  set pins {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^(Driver|Load) pins} $line]} {
      set listing 1
    } elseif {[string trim $line] eq "" || [regexp {^\S} $line]} {
      set listing 0
    } elseif {$listing} {
      lappend pins [get_pins [lindex $line 0]]
    }
  }
  return $pins
}

# Collect each input's slews over the four instances
# A partition input's net runs from the top's driver to the loads inside
# the partition. Its transition is taken at the driver and at every load
# inside the partition, so that the largest and the smallest bound what the
# partition's view must assume at the port. The top's other loads on the net
# are left out.
set inputs {}
foreach group $groups {
  foreach pin [get_pins $group/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    set leaves [leaf_pins $group/$port]
    if {[llength $leaves] < 2} {
      refuse "[llength $leaves] leaf pins on the net of $group/$port"
    }
    foreach leaf $leaves {
      set name [get_full_name $leaf]
      if {[get_property $leaf direction] ne "output" && ![string match $group/* $name]} {
        continue
      }
      foreach {edge property} {max_rise slew_max_rise max_fall slew_max_fall min_rise slew_min_rise min_fall slew_min_fall} {
        set value [get_property $leaf $property]
        if {![string is double -strict $value]} {
          refuse "no $property on [get_full_name $leaf]"
        }
        set kind [lindex [split $edge _] 0]
        set key $port,$kind
        if {![dict exists $inputs $key]} {
          dict set inputs $key [list $value [get_full_name $leaf]]
        } else {
          set current [lindex [dict get $inputs $key] 0]
          if {($kind eq "max" && $value > $current) || ($kind eq "min" && $value < $current)} {
            dict set inputs $key [list $value [get_full_name $leaf]]
          }
        }
      }
    }
  }
}

# Write one line a port
set ports [lsort -unique [lmap key [dict keys $inputs] {lindex [split $key ,] 0}]]
set out [open $::env(TRANSITIONS_OUT) w]
puts $out "# corner $corner, mode $mode, [llength $groups] instances, [llength $ports] inputs"
foreach port $ports {
  lassign [dict get $inputs $port,max] max max_pin
  lassign [dict get $inputs $port,min] min min_pin
  puts $out [format "%-16s %.4f %.4f %s %s" $port $max $min $max_pin $min_pin]
}
close $out
result [expr {[llength $ports] > 0}] inputs "[llength $ports] partition inputs measured"
puts "view_transitions: wrote $::env(TRANSITIONS_OUT)"
exit [expr {$::failures == 0 ? 0 : 1}]
