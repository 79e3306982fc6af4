# Even out the partitions' clock buffers and buffer slow clock pins
#
# Runs after eco_clock_slew.tcl. post_cts.tcl balances each partition on its
# own in steps of one BALANCE_BUFFER, about 0.25 ns at the aged slow corner,
# so partitions that sit near BALANCE_STEP ahead of the registers come out a
# whole buffer apart: on the released top of run channelizer_route_11 two
# partitions got one buffer and two none, and flat core_clk skew was 0.748 ns
# against 0.7. Here every partition is given as many balancing buffers as the
# one with the most, so that all four are clocked alike. Then each register
# clock pin that eco_clock_slew.tcl listed gets a buffer of its own beside it.
# The changed cells are legalized and their nets routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(PROJECT)/flow/scripts/trunk_guard.tcl
source $::env(PROJECT)/flow/scripts/eco_reroute.tcl
set trunk_nets [trunk_nets $block]

# Read the pins to buffer
set pins {}
set file [open $::env(RESULTS_DIR)/eco_clock_slew_pins.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco_clock_buffers: line does not parse: $line"
  }
  lappend pins [lindex $line 0]
}
close $file

# Count the balancing buffers ahead of each partition's clock pin
# The chain is followed upstream while its driver is a buffer that
# post_cts.tcl or this session put ahead of a partition.
proc balance_chain {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match balance_block_* [$driver getName]]} {
      return $count
    }
    incr count
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

lassign $::env(BALANCE_BLOCK) block_master clock
set chains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set chains "[$inst getName]/[[$iterm getMTerm] getName]" [balance_chain $iterm]
    }
  }
}
if {[dict size $chains] == 0} {
  error "eco_clock_buffers: no clock pin of $block_master found"
}
set most [tcl::mathfunc::max {*}[dict values $chains]]
dict for {pin count} $chains {
  puts "eco_clock_buffers: $pin has $count balancing buffers, the most is $most"
}

# Remember where every cell stands and what it is
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Give every partition the most
set added 0
dict for {pin count} $chains {
  for {set index $count} {$index < $most} {incr index} {
    insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name balance_block_eco_ -net_name balance_block_eco_net_
    incr added
  }
}
puts "eco_clock_buffers: $added balancing buffers added"

# Buffer each slow register clock pin
# The pin's net must be a leaf, since trunk nets keep their routes.
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_clock_buffers: no pin $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $trunk_nets $net] >= 0} {
    error "eco_clock_buffers: $name is on trunk net [$net getName]"
  }
  insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $pin \
    -buffer_name clock_slew_ -net_name clock_slew_net_
  puts "eco_clock_buffers: $name gets a $::env(BALANCE_BUFFER) on net [$net getName]"
}

# Place each new buffer beside its load
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set load ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isInputSignal]} {
          set load $term
        }
      }
    }
  }
  if {$load eq ""} {
    error "eco_clock_buffers: new cell [$inst getName] drives nothing"
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    error "eco_clock_buffers: no location for the pin that [$inst getName] drives"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco_clock_buffers: [$inst getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um before legalizing"
}

# Leave the nets ahead of the new buffers on their own rule
# The net ahead of a partition's new buffer keeps the partition pin's
# antenna diode and the default rule that it had as the pin's net. Routed
# under the trunk rule with the diode moved to the pin's new net, the two
# such nets were changed by the router in every trunk clearance session, and
# the shapes too close to a trunk went 41, 30, 14, 20 in four sessions.

eco_legalize_and_route $block $before eco_clock_buffers
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
