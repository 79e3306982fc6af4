# Layout pictures of both levels' final databases, for the run records
PICTURES_OUT = $(OUTLINE_BUILD)/pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

pictures:
	@mkdir -p $(PICTURES_OUT)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(CHECKS_RESULTS)/channel_group/eco/6_final.def $(PICTURES_OUT)/channel_group.png $(PICTURE_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(CHECKS_RESULTS)/channelizer/eco/6_final.def $(PICTURES_OUT)/channelizer.png \
	  $(PICTURE_LEFS) $(ABSTRACT)/channel_group.lef

HELP_TARGETS += pictures
.PHONY: pictures
