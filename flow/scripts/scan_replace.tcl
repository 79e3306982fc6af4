# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set enable_net [$enable_port getNet]

# Swap each flop for its scan twin
# Until the chains are stitched, each scan input is tied to its own flop's
# output, which loads the pin as a chain will.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> kind]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$kind]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_Q]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  dict incr swapped $master_name
}

# Report and check that no plain flop is left
puts "scan_replace: [join [lmap {master count} $swapped {list $count $master}] {, }]"
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbpq?|dl[hl]r?q?)_} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_replace: $left flops or latches have no scan twin"
}
