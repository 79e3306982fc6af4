# Placement gate checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set failures 0

# Read the committed constraints alone
# Every warning from this read counts, because a constraint that matches
# nothing only warns.
puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Report unconstrained endpoints and clocking problems
set setup_report [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
puts "check: check_setup returned: $setup_report"
if { $setup_report == 0 } {
  puts "check: FAIL check_setup found problems"
  incr failures
} else {
  puts "check: PASS check_setup"
}

# Check macro legality
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    puts "check: FAIL macro $name is not placed"
    incr failures
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "check: FAIL macro $name lies outside the core"
    incr failures
  } else {
    puts "check: PASS macro $name at [$inst getOrient]"
  }
  foreach other [$block getInsts] {
    if { $other == $inst || ![[$other getMaster] isBlock] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "check: FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
}

# Check that every supply pin is connected
# Buffers from placement repair get their supplies from the flow's next
# global_connect, so apply the design's rules first; a pin that no rule
# reaches stays unconnected.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $unconnected < 10 } {
        puts "check: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  puts "check: FAIL $unconnected supply pins unconnected"
  incr failures
} else {
  puts "check: PASS every supply pin is connected"
}

if { $failures > 0 } {
  puts "check: $failures failures"
  exit 1
}
puts "check: all placement gate checks passed"
