# Top outline from the partition height

# Read the partition's size from its abstract
set lef_file [lindex $argv 1]
set channel [open $lef_file]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> partition_width partition_height]} {
  puts stderr "channelizer_outline: no SIZE in $lef_file"
  exit 1
}

# Stack four partitions with three channels and a margin at each end
set row_height 3.78
set site_width 0.48
set channel_width 35.0
set end_margin 40.0
set stack_height [expr {4 * $partition_height + 3 * $channel_width}]
set die_height [expr {ceil(($stack_height + 2 * $end_margin) / $row_height - 1e-6) * $row_height}]

# Widen to 1.4:1, never below the 2,840 um that the keep-out corridor needs
set die_width [expr {max(2840.0, ceil(1.4 * $die_height / $site_width - 1e-6) * $site_width)}]

switch [lindex $argv 0] {
  die {
    puts [format "0 0 %.2f %.2f" $die_width $die_height]
  }
  core {
    puts [format "%.2f %.2f %.2f %.2f" [expr {10 * $site_width}] $row_height \
      [expr {$die_width - 10 * $site_width}] [expr {$die_height - $row_height}]]
  }
  default {
    puts stderr "channelizer_outline: give die or core"
    exit 1
  }
}
