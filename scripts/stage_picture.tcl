# Picture of a flow stage's database, for judging a floorplan
#
# Draws the database's placement (STAGE_KIND=place) or runs the global route
# again with the flow's layer settings and draws its routing congestion map
# (STAGE_KIND=grt). For a global route it also writes the map's gcells and
# the usage inside named regions: for the top, the corridor between the
# keep-out and the partition column, the strips south and north of the column
# and the channels between the partitions; for the partition, the strip in
# front of the banks' pins. The map is the router's own, all layers, one
# value a gcell in percent of its capacity. Nothing is judged here: the
# figures go into the run records.
#
# Settings: STAGE_DB, STAGE_KIND, STAGE_PNG, and for grt STAGE_CSV and
# STAGE_REGIONS (output files), MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
# FASTROUTE_TCL (the flow's layer adjustments).

foreach name {STAGE_DB STAGE_KIND STAGE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_picture: $name is not given"
    exit 2
  }
}
set kind $::env(STAGE_KIND)
if {$kind ni {place grt}} {
  puts "stage_picture: STAGE_KIND is $kind, not place or grt"
  exit 2
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
puts [format "stage_picture: %s, %s, die %.2f x %.2f um" [$block getName] $kind [lindex $die_box 2] [lindex $die_box 3]]

# Leave out the supply nets, and over a congestion map the standard cells
# too, so that the picture stays readable
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$kind eq "grt"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
}

if {$kind eq "grt"} {
  foreach name {STAGE_CSV STAGE_REGIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "stage_picture: $name is not given"
      exit 2
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(STAGE_CSV)
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true

  # Regions in um, x0 y0 x1 y1
  set regions {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
  lassign $die_box - - width height
  if {[llength $partitions] == 4} {
    set partitions [lsort -real -index 1 $partitions]
    set column_left [lindex $partitions 0 0]
    set column_right [lindex $partitions 0 2]
    set keepout_right [expr {0.35 * $width + 75.0}]
    lappend regions corridor [list $keepout_right 0 $column_left $height]
    lappend regions south_of_column [list $column_left 0 $column_right [lindex $partitions 0 1]]
    lappend regions north_of_column [list $column_left [lindex $partitions 3 3] $column_right $height]
    for {set index 0} {$index < 3} {incr index} {
      lappend regions channel_$index [list $column_left [lindex $partitions $index 3] $column_right [lindex $partitions [expr {$index + 1}] 1]]
    }
    lappend regions west_of_corridor [list 0 0 $keepout_right $height]
  } elseif {[llength $partitions] == 0} {
    # The strip in front of the banks' pins, 30 um deep
    set bank_bottom ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set y [expr {[[$inst getBBox] yMin] / double($micron)}]
        if {$bank_bottom eq "" || $y < $bank_bottom} { set bank_bottom $y }
      }
    }
    if {$bank_bottom eq ""} {
      puts "stage_picture: no bank in [$block getName]"
      exit 1
    }
    lappend regions bank_pin_strip [list 0 [expr {$bank_bottom - 30.0}] $width $bank_bottom]
    lappend regions whole [list 0 0 $width $height]
  } else {
    puts "stage_picture: [llength $partitions] partitions, expected four or none"
    exit 1
  }

  # Read the map back and sum the gcells that lie wholly inside each region
  # A gcell across a region's edge is left out, since one that reaches into
  # a partition or an SRAM reads full.
  set channel [open $::env(STAGE_CSV)]
  gets $channel header
  set cells {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      puts "stage_picture: cannot read the line '$line' of $::env(STAGE_CSV)"
      exit 1
    }
    lappend cells $fields
  }
  close $channel
  if {[llength $cells] == 0} {
    puts "stage_picture: the routing map of [$block getName] is empty"
    exit 1
  }
  set out [open $::env(STAGE_REGIONS) w]
  puts $out "region,x0_um,y0_um,x1_um,y1_um,gcells,mean_pct,p95_pct,max_pct,gcells_at_100"
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set values {}
    foreach cell $cells {
      lassign $cell cx0 cy0 cx1 cy1 value
      if {$cx0 >= $x0 - 0.005 && $cx1 <= $x1 + 0.005 && $cy0 >= $y0 - 0.005 && $cy1 <= $y1 + 0.005} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      puts "stage_picture: region $name ($box) holds no gcell"
      exit 1
    }
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set p95 [lindex $values [expr {int(ceil(0.95 * $count)) - 1}]]
    set max [lindex $values end]
    set full 0
    foreach value $values { if {$value >= 100.0} { incr full } }
    set row [format "%s,%.2f,%.2f,%.2f,%.2f,%d,%.1f,%.1f,%.1f,%d" $name $x0 $y0 $x1 $y1 $count $mean $p95 $max $full]
    puts $out $row
    puts "stage_picture: $row"
  }
  close $out
}

save_image -area $die_box -width 1600 $::env(STAGE_PNG)
if {![file exists $::env(STAGE_PNG)] || [file size $::env(STAGE_PNG)] == 0} {
  puts "stage_picture: no picture written to $::env(STAGE_PNG)"
  exit 1
}
puts "stage_picture: wrote $::env(STAGE_PNG)"
