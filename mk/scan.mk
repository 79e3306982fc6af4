# Scan shift and four-state reset simulation

SCAN_WORK = $(OUTLINE_BUILD)/scan_work
SCAN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2

# Each level's final database (after its ECO where it has one), else its
# placed one. SCAN_STAGE=3_place or 6_final picks one stage for both levels.
SCAN_STAGE ?=
scan_database = $(if $(SCAN_STAGE),$(SCAN_RESULTS)/$(1)/base/$(SCAN_STAGE).odb,$(firstword \
	$(wildcard $(SCAN_RESULTS)/$(1)/eco/6_final.odb $(SCAN_RESULTS)/$(1)/base/6_final.odb) \
	$(SCAN_RESULTS)/$(1)/base/3_place.odb))

SCAN_CHECK = python3 $(ROOT)/scripts/scan_shift.py
SCAN_GROUP_OPTIONS = --top channel_group --clocks clk --resets rst_n \
	--hold scan_en=1,scan_mode=1 --period-ns 40 --max-length 250
SCAN_TOP_OPTIONS = --top channelizer --clocks clk,s_axi_aclk,dig_clk --resets rst_n,s_axi_aresetn,dig_rst_n \
	--hold scan_en=1,scan_mode=1 --period-ns 40 --max-length 250 \
	--partition channel_group --partition-base 24 --probe 'u_reset_control/group_delay\[3\]'
SCAN_GROUP_NETLIST = $(SCAN_WORK)/channel_group/channel_group.v
SCAN_TOP_NETLIST = $(SCAN_WORK)/channelizer/channelizer.v

# Write a level's netlist from its database
define scan_netlist
	@mkdir -p $(dir $(2))
	SCAN_ODB=$(call scan_database,$(1)) SCAN_NETLIST=$(2) \
	  openroad -no_init -no_splash -exit -threads 2 $(ROOT)/scripts/scan_netlist.tcl > $(2).log 2>&1 \
	  || { cat $(2).log; exit 1; }
	@grep '^scan_netlist:' $(2).log
endef

scan-netlist-channel_group:
	$(call scan_netlist,channel_group,$(SCAN_GROUP_NETLIST))

scan-netlist-channelizer: scan-netlist-channel_group
	$(call scan_netlist,channelizer,$(SCAN_TOP_NETLIST))

# Trace and shift every chain
scan-shift-channel_group: scan-netlist-channel_group
	cd $(ROOT) && timeout 1800 $(SCAN_CHECK) $(SCAN_GROUP_OPTIONS) --netlist $(SCAN_GROUP_NETLIST) \
	  --work $(SCAN_WORK)/channel_group/shift

scan-shift-channelizer: scan-netlist-channelizer
	cd $(ROOT) && timeout 1800 $(SCAN_CHECK) $(SCAN_TOP_OPTIONS) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_GROUP_NETLIST) \
	  --work $(SCAN_WORK)/channelizer/shift

scan-shift: scan-shift-channel_group scan-shift-channelizer

# Show that broken copies of each netlist fail
# Every case in tests/cases/scan names the module that it breaks and the error
# that the check must print.
define scan_faults
	@cd $(ROOT) && missed=0; \
	for case in tests/cases/scan/$(1)_*.json; do \
	  python3 scripts/scan_fault.py --case $$case $(2) --work $(SCAN_WORK)/faults/$$(basename $$case .json) \
	    -- $(3) || missed=1; \
	done; \
	exit $$missed
endef

scan-shift-test-channel_group: scan-netlist-channel_group
	$(call scan_faults,channel_group,--netlist $(SCAN_GROUP_NETLIST),$(SCAN_GROUP_OPTIONS))

scan-shift-test-channelizer: scan-netlist-channelizer
	$(call scan_faults,channelizer,--netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_GROUP_NETLIST),$(SCAN_TOP_OPTIONS))

scan-shift-test: scan-shift-test-channel_group scan-shift-test-channelizer

# Four-state reset simulation
# Every register starts at X. Each run of the top's bench releases one reset
# alone, or all three, from that start, then applies each reset alone and
# together. The partition's bench resets it as the top does, warning first,
# and withdraws requests, while bins flow. The RTL runs go in CI; the netlist
# runs need the built design.
RESET_X_WORK = $(SCAN_WORK)/reset_x
RESET_X_RUNS = all core axi dig
RESET_X_JOBS ?= 2

# Build a bench on the RTL under a root, the checkout or a broken copy
define reset_x_build
	@mkdir -p $(dir $(2))
	cd $(1) && iverilog -g2012 -DFUNCTIONAL -s $(or $(3),reset_x_tb) -o $(2) $(ROOT)/tb/$(or $(3),reset_x_tb).sv \
	  $(BENCH_MODELS) rtl/common/*.sv rtl/fft/*.sv rtl/group/*.sv rtl/top/*.sv > $(2).log 2>&1 \
	  || { grep -i error $(2).log | head -20; exit 1; }
endef

# Run a bench that must fail, and fail unless it names the expected output
define reset_x_expect_fail
	@timeout 300 vvp -n $(1) $(2) > $(RESET_X_WORK)/fault_$(4).log 2>&1; \
	if grep -q '^RESET X PASS' $(RESET_X_WORK)/fault_$(4).log; then \
	  echo "reset-x fault $(4): not caught"; exit 1; \
	fi; \
	grep -m 1 "ERROR.*$(3)" $(RESET_X_WORK)/fault_$(4).log \
	  && echo "reset-x fault $(4): caught" \
	  || { echo "reset-x fault $(4): failed without naming $(3)"; exit 1; }
endef

# Judge one RTL run by its verdict line: label, log name, program, plusargs
define reset_x_rtl_run
	log=$(RESET_X_WORK)/$(2).log; \
	timeout 300 vvp -n $(3) $(4) > $$log 2>&1; \
	verdict=$$(grep '^RESET X' $$log | tail -1); \
	printf '%-11s %s\n' "$(1)" "$${verdict:-no verdict}"; \
	grep -m 5 '^ERROR' $$log | sed 's/^/    /'; \
	case "$$verdict" in "RESET X PASS"*) ;; *) failed=1 ;; esac
endef

reset-x-rtl:
	$(call reset_x_build,$(ROOT),$(RESET_X_WORK)/reset_x.vvp)
	$(call reset_x_build,$(ROOT),$(RESET_X_WORK)/reset_x_group.vvp,reset_x_group_tb)
	@failed=0; \
	for first in $(RESET_X_RUNS); do \
	  $(call reset_x_rtl_run,first=$$first,first_$$first,$(RESET_X_WORK)/reset_x.vvp,+first=$$first); \
	done; \
	$(call reset_x_rtl_run,group,group,$(RESET_X_WORK)/reset_x_group.vvp,); \
	exit $$failed

# Show that the bench fails when a reset is skipped or an output loses its reset
reset-x-test:
	$(call reset_x_build,$(ROOT),$(RESET_X_WORK)/reset_x.vvp)
	$(call reset_x_expect_fail,$(RESET_X_WORK)/reset_x.vvp,+first=all +skip=axi,s_axi_,skip_axi)
	$(call reset_x_expect_fail,$(RESET_X_WORK)/reset_x.vvp,+first=all +skip=core,no response,skip_core)
	rm -rf $(RESET_X_WORK)/axi_bvalid && mkdir -p $(RESET_X_WORK)/axi_bvalid
	cp -r $(ROOT)/rtl $(RESET_X_WORK)/axi_bvalid/
	patch -s -d $(RESET_X_WORK)/axi_bvalid -p1 < $(ROOT)/tests/cases/scan/reset_x_axi_bvalid.patch
	$(call reset_x_build,$(RESET_X_WORK)/axi_bvalid,$(RESET_X_WORK)/axi_bvalid/reset_x.vvp)
	$(call reset_x_expect_fail,$(RESET_X_WORK)/axi_bvalid/reset_x.vvp,+first=axi,s_axi_bvalid,axi_bvalid)

# Same benches on the final netlists, with the kit's cell and SRAM models
# The script replaces the kit's scan flop models by tb/models, whose Q moves
# 0.1 ns after the clock, because in zero-delay simulation a flop behind more
# clock buffers would otherwise take its neighbour's new value.
RESET_X_NETLIST = python3 $(ROOT)/scripts/reset_x_netlist.py --jobs $(RESET_X_JOBS) --timeout 600
RESET_X_GROUP = $(RESET_X_NETLIST) --design channel_group --bench $(ROOT)/tb/reset_x_group_tb.sv \
	--bench-top reset_x_group_tb
RESET_X_TOP = $(RESET_X_NETLIST) --design channelizer --bench $(ROOT)/tb/reset_x_tb.sv --bench-top reset_x_tb
RESET_X_GROUP_RUN = cd $(ROOT) && timeout 1800 $(RESET_X_GROUP) --netlist $(SCAN_GROUP_NETLIST) \
	--work $(RESET_X_WORK)/netlist_channel_group
RESET_X_TOP_RUN = cd $(ROOT) && timeout 1800 $(RESET_X_TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_GROUP_NETLIST) \
	$(foreach first,$(RESET_X_RUNS),--run first=$(first)) --work $(RESET_X_WORK)/netlist_channelizer

reset-x-netlist-channel_group: scan-netlist-channel_group
	$(RESET_X_GROUP_RUN)

reset-x-netlist-channelizer: scan-netlist-channelizer
	$(RESET_X_TOP_RUN)

# Run both levels even when the first fails
reset-x-netlist: scan-netlist-channelizer
	@status=0; \
	( $(RESET_X_GROUP_RUN) ) || status=1; \
	( $(RESET_X_TOP_RUN) ) || status=1; \
	exit $$status

# Show that the netlist runs fail on an unreset tvalid flop, a missing netlist
# and a time-out
RESET_X_FAULTS = $(RESET_X_WORK)/faults

reset-x-netlist-test: scan-netlist-channelizer
	@rm -rf $(RESET_X_FAULTS) && mkdir -p $(RESET_X_FAULTS)
	python3 $(ROOT)/tests/cases/reset_x_netlist/unreset_tvalid.py $(SCAN_GROUP_NETLIST) $(RESET_X_FAULTS)/channel_group.v
	@cd $(ROOT) && failures=0; \
	$(EXPECT_CASE) missing_netlist:1:no.file $(RESET_X_FAULTS)/missing_netlist.log \
	  "$(RESET_X_GROUP) --netlist $(RESET_X_FAULTS)/none.v --work $(RESET_X_FAULTS)/missing_netlist" || failures=1; \
	$(EXPECT_CASE) time_out:1:ran.past.the.time-out $(RESET_X_FAULTS)/time_out.log \
	  "$(RESET_X_GROUP) --netlist $(SCAN_GROUP_NETLIST) --timeout 2 --work $(RESET_X_FAULTS)/time_out" || failures=1; \
	$(EXPECT_CASE) unreset_tvalid_channel_group:1:m_axis_tvalid.is.unknown $(RESET_X_FAULTS)/channel_group.log \
	  "$(RESET_X_GROUP) --netlist $(RESET_X_FAULTS)/channel_group.v --work $(RESET_X_FAULTS)/channel_group" \
	  || failures=1; \
	$(EXPECT_CASE) unreset_tvalid_channelizer:1:m_axis0_tvalid.is.unknown $(RESET_X_FAULTS)/channelizer.log \
	  "$(RESET_X_TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(RESET_X_FAULTS)/channel_group.v --run first=all \
	  --work $(RESET_X_FAULTS)/channelizer" || failures=1; \
	if [ $$failures -ne 0 ]; then echo "reset-x-netlist-test: FAIL"; exit 1; fi; \
	echo "reset-x-netlist-test: PASS"

reset-x:
	@status=0; \
	$(MAKE) --no-print-directory reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory reset-x-netlist || status=1; \
	if [ $$status -ne 0 ]; then echo "reset-x: FAIL"; exit 1; fi; \
	echo "reset-x: RTL and both netlists pass"

HELP_TARGETS += scan-shift scan-shift-channel_group scan-shift-channelizer \
	scan-shift-test scan-shift-test-channel_group scan-shift-test-channelizer reset-x reset-x-test \
	reset-x-rtl reset-x-netlist reset-x-netlist-channel_group reset-x-netlist-channelizer reset-x-netlist-test
.PHONY: scan-netlist-channel_group scan-netlist-channelizer scan-shift scan-shift-channel_group \
	scan-shift-channelizer scan-shift-test scan-shift-test-channel_group scan-shift-test-channelizer \
	reset-x reset-x-test reset-x-rtl reset-x-netlist reset-x-netlist-channel_group reset-x-netlist-channelizer \
	reset-x-netlist-test
