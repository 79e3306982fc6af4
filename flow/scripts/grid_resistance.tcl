# Grid resistance for the final IR analysis

# Read the kit's sheet and cut resistance
# The database cannot give them, because the platform's setRC.tcl writes its
# own values into the technology layers when the design is loaded.
set lef [open $::env(TECH_LEF)]
set layer_name ""
set kit_resistance [dict create]
foreach line [split [read $lef] \n] {
  set line [regsub {#.*} $line ""]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_resistance $layer_name $ohms
  }
}
close $lef
if {![dict exists $kit_resistance Metal1]} {
  error "grid resistance: no Metal1 resistance in $::env(TECH_LEF)"
}

# Set them for the solver, every corner
# The platform's layer RC is a fit for signal wires at minimum width. It puts
# Metal1 at ten times the kit's sheet resistance and the cuts at a tenth of
# theirs, and the IR analysis would apply it to the 0.44 um rails. The kit's
# values go in as per-micron values at each layer's minimum width, which the
# solver turns back into ohms per square. Set per corner, they leave the
# written database alone, and every net is extracted before timing, so only
# the IR analysis reads them.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set ohm_ui [sta::resistance_sta_ui 1.0]
set farad_per_micron_ui [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $kit_resistance $name]} {
    continue
  }
  set ohms [dict get $kit_resistance $name]
  if {[$layer getRoutingLevel] > 0} {
    set per_micron [expr {$ohms / ([$layer getWidth] / double($micron))}]
    foreach corner $::env(CORNERS) {
      set capacitance [expr {[est::layer_capacitance $layer [sta::find_scene $corner]] * $farad_per_micron_ui}]
      set_layer_rc -layer $name -resistance [expr {$per_micron * $ohm_ui}] -capacitance $capacitance -corner $corner
    }
    puts [format "grid resistance: %s %.4g ohm per square" $name $ohms]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] > 0} {
    foreach corner $::env(CORNERS) {
      set_layer_rc -via $name -resistance [expr {$ohms * $ohm_ui}] -corner $corner
    }
    puts [format "grid resistance: %s %.4g ohm per cut" $name $ohms]
  }
}
