# Partition power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps
# The TopMetal1 straps are the partition's supply pins, where the top's
# TopMetal2 lands.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the SRAMs
# Each macro has its VDD! pins low and its VDDARRAY! pins high on Metal4, so
# a 40 um pitch puts a VDD strap across both bands and a VSS strap between.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -spacing 7.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
