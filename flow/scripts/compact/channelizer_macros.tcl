# Top macro placement and monitor keep-out, compact outline

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]

proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

proc by_name {instances} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# Find the partitions and SRAMs by master
set partitions {}
set buffers {}
set delay_lines {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    channel_group { lappend partitions $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend buffers $inst }
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend delay_lines $inst }
  }
}
if {[llength $partitions] != 4 || [llength $buffers] != 1 || [llength $delay_lines] != 2} {
  error "macros: expected 4 partitions, 1 two-port and 2 single-port SRAMs,\
    found [llength $partitions], [llength $buffers] and [llength $delay_lines]"
}
set partitions [by_name $partitions]
set delay_lines [by_name $delay_lines]

# Stack the partitions against the east edge, u_group0 at the north
# Origins sit on the 0.48 um site grid and on row edges, which are on the
# 0.42 um track grid, so that the partitions' Metal3 pins land on the top's
# tracks. A partition that starts inside a row leaves that row's supply rails
# touching its obstructions. The channel is the largest number of whole rows
# within 35 um.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($micron)}]
set partition_height [expr {[$partition_master getHeight] / double($micron)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set east_margin 40.0
set channel_width [expr {floor(35.0 / $row_height + 1e-6) * $row_height}]
set column_left [expr {floor(($die_width - $east_margin - $partition_width) / 0.48) * 0.48}]
set column_right [expr {$column_left + $partition_width}]
set stack_height [expr {4 * $partition_height + 3 * $channel_width}]
set stack_bottom [expr {$core_bottom + round((($die_height - $stack_height) / 2.0 - $core_bottom) / $row_height) * $row_height}]
if {abs($partition_height / $row_height - round($partition_height / $row_height)) > 1e-6} {
  error "macros: the partition height of $partition_height um is not a whole number of rows"
}
if {$stack_bottom < $core_bottom} {
  error "macros: the partition stack ($stack_height um) does not fit the die"
}
for {set index 0} {$index < 4} {incr index} {
  set inst [lindex $partitions $index]
  set y [expr {$stack_bottom + (3 - $index) * ($partition_height + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation R0 -exact
}
puts [format "macros: partition column x %.2f to %.2f, stack y %.2f to %.2f, channels %.2f um" \
  $column_left $column_right $stack_bottom [expr {$stack_bottom + $stack_height}] $channel_width]

# Keep the channels between the partitions plain
for {set index 0} {$index < 3} {incr index} {
  set upper [[lindex $partitions $index] getBBox]
  set lower [[lindex $partitions [expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
}

# Monitor keep-out
set keepout_size 150.0
# Its centre is taken to 0.01 um, so that its edges and the ends of the supply
# stripes that stop at them lie on the kit's 5 nm grid: unrounded, at
# x 1,356.864 um, the rails ended off the grid.
set keepout_x [expr {round(0.35 * $die_width * 100.0) / 100.0}]
set keepout_y [expr {round(0.60 * $die_height * 100.0) / 100.0}]
set keepout_left [expr {$keepout_x - $keepout_size / 2.0}]
set keepout_right [expr {$keepout_x + $keepout_size / 2.0}]
set keepout_bottom [expr {$keepout_y - $keepout_size / 2.0}]
set keepout_top [expr {$keepout_y + $keepout_size / 2.0}]
set corridor [expr {$column_left - $keepout_right}]
puts [format "macros: keep-out x %.2f to %.2f, y %.2f to %.2f, corridor %.2f um" \
  $keepout_left $keepout_right $keepout_bottom $keepout_top $corridor]
if {$corridor < 130.0} {
  error [format "macros: corridor of %.2f um between the keep-out and the partitions is under 130 um" $corridor]
}

# Block placement and every routing layer over the keep-out
set keepout_box [list [dbu $keepout_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
    puts "macros: keep-out blocks [$layer getName]"
  }
}

# SRAM heights against the supply straps
# The grid's TopMetal2 VDD straps are 5 um wide, with their centres 35 um
# above the core's bottom edge and every 30 um above that
# (flow/scripts/channelizer_pdn.tcl). Each SRAM is placed with a VDD strap
# across the middle of its lower VDD! or VDDARRAY! pin band, so that the next
# strap up crosses its other band.
set ::vdd_first [expr {$core_bottom + 35.0}]
set ::vdd_pitch 30.0

proc on_strap {near band_middle} {
  set strap [expr {$::vdd_first + round(($near + $band_middle - $::vdd_first) / $::vdd_pitch) * $::vdd_pitch}]
  return [expr {round(($strap - $band_middle) / 0.42) * 0.42}]
}

# Place the overlap buffer near the middle of the west edge
# The sample FIFO and the digitizer pins sit between it and the edge, and its
# pins face south into the FFT. Its VDD! pins span 0 to 47.0 um above its
# bottom edge.
set buffer [lindex $buffers 0]
set buffer_height [expr {[[$buffer getMaster] getHeight] / double($micron)}]
set buffer_x [expr {$core_left + 200.0}]
set buffer_y [on_strap [expr {$die_height / 2.0 + 20.0}] 23.5]
place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation R0 -exact

# Stack the delay lines south of the FFT
# Side by side they would reach about 390 um into the partition column, so
# delay line 64 stands above delay line 128. Delay line 128 keeps the
# released height near 30% of the die, mirrored, with its pins facing north
# and its VDDARRAY! pins 0 to 18.9 um above its bottom edge. Delay line 64 is
# not mirrored, so its pins face south and its VDD! pins span 0 to 38.8 um
# above its bottom edge. Both pin edges face one channel of about 160 um,
# which holds the first two butterflies and both memory controls (about
# 62,000 um2 of cells). With a channel of about 100 um the placer put a
# third of them south of delay line 128, and the wires around it cost the
# writes into delay line 64 0.82 ns at the first global route.
lassign $delay_lines delay_128 delay_64
if {![string match *delay_128* [$delay_128 getName]] || ![string match *delay_64* [$delay_64 getName]]} {
  error "macros: [$delay_128 getName] and [$delay_64 getName] are not delay lines 128 and 64"
}
set delay_height [expr {[[$delay_128 getMaster] getHeight] / double($micron)}]
set delay_channel 160.0
set delay_128_y [on_strap [expr {0.30 * $die_height}] 9.45]
place_macro -macro_name [$delay_128 getName] -location [list $buffer_x $delay_128_y] -orientation MX -exact
set delay_64_y [on_strap [expr {$delay_128_y + $delay_height + $delay_channel}] 19.41]
place_macro -macro_name [$delay_64 getName] -location [list $buffer_x $delay_64_y] -orientation R0 -exact

# Keep cells off the SRAM pin edges
set pin_clearance 10.0
set box [$buffer getBBox]
odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu $pin_clearance]}] [$box xMax] [$box yMin]
set box [$delay_128 getBBox]
odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu $pin_clearance]}]
set box [$delay_64 getBBox]
odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu $pin_clearance]}] [$box xMax] [$box yMin]

# Check the macros against the keep-out and report them
foreach inst [concat $partitions $buffers $delay_lines] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $keepout_box 2] && [lindex $keepout_box 0] < [$box xMax] &&
      [$box yMin] < [lindex $keepout_box 3] && [lindex $keepout_box 1] < [$box yMax]} {
    error "macros: [$inst getName] overlaps the keep-out"
  }
  puts [format "macros: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Put each stream's pins level with its partition's own pins
# The stream leaves the partition on its east edge, so each top pin takes the
# partition pin's height on the die edge and the same Metal3 shape.
for {set index 0} {$index < 4} {incr index} {
  set inst [lindex $partitions $index]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match m_axis_* $pin_name]} {
      continue
    }
    set port_name [string map [list m_axis_ m_axis${index}_] $pin_name]
    set pin_box [$iterm getBBox]
    set pin_length [expr {[$pin_box dx] / double($micron)}]
    set pin_width [expr {[$pin_box dy] / double($micron)}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
    place_pin -pin_name $port_name -layer Metal3 -location [list [expr {$die_width - $pin_length / 2.0}] $pin_y] \
      -pin_size [list $pin_length $pin_width]
  }
}
puts "macros: stream pins placed level with the partitions"
