# Constraints of one level and mode for the hand-over
# The project's SDC places the port budgets at the mean clock arrival through
# the sign-off command's helper, which needs the built tree. It is read here
# on the database that sign-off timed, with its parasitics at every corner,
# so that each budget's reference register lies nearest the mean at all of
# them, and written out as plain SDC. Run it in openroad: in sta the helper
# counts the macros' clock pins into the mean, which sign-off leaves out.

proc refuse {message} {
  puts "FAIL cannot run: $message"
  puts "handover_sdc: no constraints written"
  exit 2
}

# Read the settings
foreach name {SDC_LEVEL SDC_MODE SDC_CORNERS SDC_DB SDC_SPEF_DIR SDC_LIBERTY_DIR SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "setting $name is not given"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corners $::env(SDC_CORNERS)
set sdc [file join $root flow constraints [expr {$mode eq "func" ? "${level}.sdc" : "${level}_${mode}.sdc"}]]
if {![file readable $sdc]} {
  refuse "no constraints $sdc for level $level in mode $mode"
}
if {$level eq "channelizer" && (![info exists ::env(SDC_VIEW_DIR)] || $::env(SDC_VIEW_DIR) eq "")} {
  refuse "setting SDC_VIEW_DIR (the partition's views) is not given"
}
puts "handover_sdc: $level in mode $mode at [llength $corners] corners"

# Read every corner's Liberty
define_corners {*}$corners
foreach corner $corners {
  set libraries [lsort [glob -nocomplain [file join $::env(SDC_LIBERTY_DIR) *_${corner}.lib]]]
  if {$level eq "channelizer"} {
    lappend libraries [file join $::env(SDC_VIEW_DIR) channel_group_${corner}.lib]
  }
  if {[lsearch -glob $libraries *sg13g2_stdcell_${corner}.lib] < 0} {
    refuse "no standard cell Liberty for $corner in $::env(SDC_LIBERTY_DIR)"
  }
  foreach library $libraries {
    if {![file readable $library]} {
      refuse "$library is missing"
    }
    read_liberty -corner $corner $library
  }
}

# Read the database
if {![file readable $::env(SDC_DB)]} {
  refuse "database $::env(SDC_DB) is missing"
}
read_db $::env(SDC_DB)
if {[[ord::get_db_block] getName] ne $level} {
  refuse "$::env(SDC_DB) holds [[ord::get_db_block] getName], not $level"
}

# Read every corner's parasitics
# The divider is the SPEF's own while it is read, as in sign-off.
foreach corner $corners {
  set spef [file join $::env(SDC_SPEF_DIR) ${corner}.spef]
  if {![file readable $spef]} {
    refuse "no SPEF for $corner in $::env(SDC_SPEF_DIR)"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Read the constraints against the built tree
# The SDC sources its helper by an absolute path and reads no other file.
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "handover_sdc: $name mean arrival [join [lmap corner $corners {format "%s %.3f" $corner [mean_clock_arrival $name $corner]}] {, }] ns"
}

# Write them out
# write_sdc writes capacitance in the session's unit, which the first
# Liberty sets, so the unit line goes first.
file mkdir [file dirname $::env(SDC_OUT)]
set body [file rootname $::env(SDC_OUT)].body
write_sdc -no_timestamp -digits 6 $body
set channel [open $body]
set text [read $channel]
close $channel
file delete $body
set units "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
set channel [open $::env(SDC_OUT) w]
puts $channel "# $level, mode $mode, written by write_sdc with the port budgets resolved"
puts $channel $units
puts -nonewline $channel $text
close $channel

# Check what was written
# Every budget must name a register pin, and nothing may name a file.
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend references $pin
}
set references [lsort -unique $references]
set sourced [regexp -all -line {^\s*(source|read_\w+|include)\s} $text]
set paths [regexp -all {/opt/|/work/|/var/|/home/|/tmp/} $text]
puts "handover_sdc: [llength $references] reference registers"
foreach reference $references {
  puts "  $reference"
}
if {$sourced > 0 || $paths > 0} {
  puts "FAIL [file tail $::env(SDC_OUT)]: $sourced commands that read files, $paths absolute paths"
  exit 1
}
puts "handover_sdc: [file tail $::env(SDC_OUT)] written, [llength [split $text \n]] lines"
exit 0
