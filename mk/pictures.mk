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

# Pictures of each level's placed and globally routed databases, and the
# routing usage in named regions at global route, for judging a floorplan
# (make stage-pictures STAGE_LEVELS=channel_group for the partition alone).
# The congestion map comes from a global route run again on the stage's
# database with the flow's layer settings. Each picture also has a copy of
# 1,000 pixels in 64 colours (ImageMagick's convert) for the run records.
STAGE_LEVELS ?= $(FLOW_LEVELS)

stage-pictures:
	@mkdir -p $(PICTURES_OUT)/stages
	@for level in $(STAGE_LEVELS); do \
	  low=$(call flow_setting,$$level,MIN_ROUTING_LAYER); \
	  high=$(call flow_setting,$$level,MAX_ROUTING_LAYER); \
	  for stage in 3_place:place 5_1_grt:grt; do \
	    kind=$${stage#*:}; out=$(PICTURES_OUT)/stages/$${level}_$$kind; \
	    echo "stage_picture: $$level $$kind"; \
	    STAGE_DB=$(CHECKS_RESULTS)/$$level/base/$${stage%%:*}.odb STAGE_KIND=$$kind STAGE_PNG=$$out.png \
	      STAGE_CSV=$$out.csv STAGE_REGIONS=$${out}_regions.csv MIN_ROUTING_LAYER=$$low MAX_ROUTING_LAYER=$$high \
	      FASTROUTE_TCL=$(ROOT)/flow/scripts/fastroute.tcl QT_QPA_PLATFORM=offscreen \
	      openroad -threads $(NUM_THREADS) -no_splash -gui -exit $(ROOT)/scripts/stage_picture.tcl > $$out.log 2>&1 || \
	      { tail -5 $$out.log; echo "stage-pictures: $$level $$kind failed"; exit 1; }; \
	    grep '^stage_picture: [a-z_0-9]*,' $$out.log || true; \
	    convert $$out.png -resize 1000x -colors 64 PNG8:$${out}_record.png || exit 1; \
	  done; \
	done

HELP_TARGETS += pictures stage-pictures
.PHONY: pictures stage-pictures
