# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 and TopMetal2
# The straps end on the die boundary, where the block is fed, and stop at the
# keep-out's routing obstructions.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -spacing 6.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, TopMetal2 onto their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells channel_group -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Overlap buffer, TopMetal2 straps across its Metal4 supply pins
# In R0 the VDD! band spans 0 to 47 um above the pin edge and VDDARRAY! 53.4
# to 219.8 um. A 60 um pitch from 20 um puts one VDD strap in the VDD! band,
# three in the VDDARRAY! band and a VSS strap after each.
define_pdn_grid -name overlap_buffer -macro -orient R0 -cells RM_IHPSG13_2P_512x32_c2_bm_bist -starts_with POWER \
  -voltage_domains CORE
add_pdn_stripe -grid overlap_buffer -layer TopMetal2 -width 4.0 -pitch 60.0 -spacing 16.0 -offset 20.0
add_pdn_connect -grid overlap_buffer -layers {Metal4 TopMetal2}

# Delay lines, TopMetal2 straps across their Metal4 supply pins
# In MX the VDDARRAY! band spans 0 to 18.9 um above the bottom edge and the
# VDD! band 25.6 to 64.4 um, so straps at 5 um and 40 um take one band each.
define_pdn_grid -name delay_lines -macro -orient MX -cells RM_IHPSG13_1P_64x64_c2_bm_bist -starts_with POWER \
  -voltage_domains CORE
add_pdn_stripe -grid delay_lines -layer TopMetal2 -width 4.0 -pitch 35.0 -spacing 10.0 -offset 5.0
add_pdn_connect -grid delay_lines -layers {Metal4 TopMetal2}
