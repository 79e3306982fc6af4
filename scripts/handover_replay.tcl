# Timing from the handed files alone, one level, mode and corner
# Reads the corner's Liberty, at the top the partition's handed views, and
# the level's handed netlist, SPEF and SDC, and nothing else. The timer runs
# with the switches that the block's sign-off sets, which are not SDC.

proc refuse {message} {
  puts "FAIL cannot run: $message"
  puts "replay: not timed"
  exit 2
}

# Read a file and stop on any warning
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
  if {$status || [llength $warnings] > 0} {
    refuse "$script: $message [lrange $warnings 0 2]"
  }
}

# Read the settings
foreach name {REPLAY_LEVEL REPLAY_MODE REPLAY_CORNER REPLAY_LIBERTY_DIR REPLAY_NETLIST REPLAY_SPEF REPLAY_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "setting $name is not given"
  }
}
set level $::env(REPLAY_LEVEL)
set corner $::env(REPLAY_CORNER)
puts "replay: $level, mode $::env(REPLAY_MODE), corner $corner"

# Read the corner's Liberty
set libraries [lsort [glob -nocomplain [file join $::env(REPLAY_LIBERTY_DIR) *_${corner}.lib]]]
if {[lsearch -glob $libraries *sg13g2_stdcell_${corner}.lib] < 0} {
  refuse "no standard cell Liberty for $corner in $::env(REPLAY_LIBERTY_DIR)"
}
if {$level eq "channelizer"} {
  if {![info exists ::env(REPLAY_VIEW_DIR)]} {
    refuse "setting REPLAY_VIEW_DIR (the partition's handed views) is not given"
  }
  lappend libraries [file join $::env(REPLAY_VIEW_DIR) channel_group_${corner}.lib]
}
foreach file [concat $libraries [list $::env(REPLAY_NETLIST) $::env(REPLAY_SPEF) $::env(REPLAY_SDC)]] {
  if {![file readable $file]} {
    refuse "$file is missing"
  }
}
foreach library $libraries {
  quietly [list read_liberty $library]
  puts "replay: read [file tail $library]"
}

# Link the netlist
quietly [list read_verilog $::env(REPLAY_NETLIST)]
quietly [list link_design $level]
puts "replay: linked [file tail $::env(REPLAY_NETLIST)]"

# Check that the constraints stand alone
# They may read no file and name no path outside the hand-over.
set channel [open $::env(REPLAY_SDC)]
set text [read $channel]
close $channel
set named [regexp -all -inline -line {(?:^\s*(?:source|include|read_\w+)\s.*$)|(?:(?:^|[\s\{"])/[A-Za-z]\S*)} $text]
if {[llength $named] > 0} {
  puts "FAIL sdc_alone [file tail $::env(REPLAY_SDC)] names a file: [string trim [lindex $named 0]]"
  puts "replay: not timed"
  exit 1
}

# Read the constraints, then the parasitics
quietly [list read_sdc $::env(REPLAY_SDC)]
puts "replay: read [file tail $::env(REPLAY_SDC)]"
quietly [list read_spef $::env(REPLAY_SPEF)]
puts "replay: read [file tail $::env(REPLAY_SPEF)]"

# Set the sign-off's timer switches
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check the annotation
# Every driver with a load must be annotated. Unused inputs and the tree's
# load cells drive nothing, so the SPEF leaves them out.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  refuse "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [expr {[string first / $name] < 0 ? [sta::get_port_pin_error port [get_ports $name]] : [get_pins $name]}]
  if {[load_count $pin] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  refuse "[llength $loaded] drivers with loads are not annotated, such as [lrange $loaded 0 2]"
}
puts "replay: every driver with a load annotated ($unannotated without a load are not)"

# Report the worst setup and hold slack
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "replay: $check none"
    continue
  }
  set end [lindex $ends 0]
  puts [format "replay: %s %.6f ns at %s from %s" $check [sta::time_sta_ui [$end slack]] \
    [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
exit 0
