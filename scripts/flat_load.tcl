# Flat design: both levels' netlists and parasitics in one session
# Sourced by flat_timing.tcl and top_views.tcl, which set root, load_name and
# load_refused (what a refusal means for them) first. Reads the mode and the
# corner from FLAT_MODE and FLAT_CORNER, the corner's Liberty, both netlists
# and both SPEFs, and the mode's constraints, and counts failed items in
# ::failures. Anything it cannot read stops the session with exit status 2.

proc refuse {message} {
  puts "FAIL cannot run: $message"
  puts "$::load_name: $::load_refused"
  exit 2
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Run a read and return what it printed
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    refuse "$message $text"
  }
  return $text
}

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

proc read_parasitics {} {
  set warnings {}
  foreach {path file} $::spef_files {
    if {$path eq ""} {
      set text [quietly [list read_spef $file]]
    } else {
      set text [quietly [list read_spef -path $path $file]]
    }
    set warnings [concat $warnings [warnings_in $text]]
  }
  return $warnings
}

# Read the settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY_DIR FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "setting $name is not given"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set constraints [dict create func channelizer.sdc shift channelizer_shift.sdc]
if {![dict exists $constraints $mode]} {
  refuse "mode $mode is not func or shift"
}
set sdc [file join $root flow constraints [dict get $constraints $mode]]
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF} {
  if {![file readable $::env($name)]} {
    refuse "$name $::env($name) is missing"
  }
}
puts "$::load_name: mode $mode, corner $corner"

# Read the corner's Liberty
set libraries [lsort [glob -nocomplain [file join $::env(FLAT_LIBERTY_DIR) *_${corner}.lib]]]
if {[lsearch -glob $libraries *sg13g2_stdcell_${corner}.lib] < 0} {
  refuse "no standard cell Liberty for $corner in $::env(FLAT_LIBERTY_DIR)"
}
foreach library $libraries {
  quietly [list read_liberty $library]
}
puts "$::load_name: read [llength $libraries] Liberty files"

# Link the top with the partition's netlist
puts "$::load_name: netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_GROUP_NETLIST)"
quietly [list read_verilog $::env(FLAT_TOP_NETLIST)]
quietly [list read_verilog $::env(FLAT_GROUP_NETLIST)]
set link_warnings [warnings_in [quietly {link_design channelizer}]]
if {[llength $link_warnings] > 0} {
  refuse "link_design warned: [lrange $link_warnings 0 2]"
}

# Find the partitions
# A partition that is no leaf was linked to the partition's own netlist and
# not to a black box.
set groups [lsort [lmap cell [get_cells -quiet -filter "ref_name == channel_group" *] {get_full_name $cell}]]
set linked 0
foreach group $groups {
  if {![[get_cells $group] is_leaf]} {
    incr linked
  }
}
result [expr {[llength $groups] == 4 && $linked == 4}] partitions \
  "[llength $groups] channel_group instances ([join $groups {, }]), $linked linked to the netlist"
if {$linked == 0} {
  refuse "no partition is linked"
}

# Read the parasitics of every level
# The top's nets end at the partition pins, and the partition's own SPEF,
# read once for each instance, continues them inside.
set spef_files [list "" $::env(FLAT_TOP_SPEF)]
foreach group $groups {
  lappend spef_files $group $::env(FLAT_GROUP_SPEF)
}
set warnings [read_parasitics]
puts "$::load_name: read the top's SPEF and the partition's for [llength $groups] instances"

# Read the mode's constraints against the built tree
# In sta the port budgets count from the mean arrival over every register of
# the flat design, the partitions' and the SRAMs' included, so they differ a
# little from those of each level's own sign-off.
set ::clock_tree_built 1
set sdc_warnings [warnings_in [quietly [list read_sdc $sdc]]]
puts "$::load_name: read [file tail $sdc]"
result [expr {[llength $sdc_warnings] == 0}] sdc_read "[llength $sdc_warnings] warnings [lrange $sdc_warnings 0 2]"

# Read the parasitics again
# The SDC sets port loads after the first read, and OpenSTA times those nets
# wrongly until the SPEF is read again.
set warnings [concat $warnings [read_parasitics]]
set_propagated_clock [all_clocks]
result [expr {[llength $warnings] == 0}] spef_read "[llength $warnings] warnings [lrange $warnings 0 2]"
