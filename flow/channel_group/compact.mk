# Channel group partition, compact outline

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# 146 rows of 1,940.16 um hold the scan netlist, its tie cells and the three
# SRAMs at 54.3%. One row more makes the top 1.4:1 die 8,323,088 um2, over
# its goal of 8,300,000 um2.
export DIE_AREA = 0 0 1950 559.44
export CORE_AREA = 4.8 3.78 1944.96 555.66
