# Testbench

BENCH_WORK = $(BUILD)/bench
BENCH_JOBS ?= 2
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/fft/*.sv)) \
	$(sort $(wildcard $(ROOT)/rtl/group/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
BENCH_MODELS = $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_PROGRAM = $(BENCH_WORK)/obj/bench

# Each run is one entry of the bench's plusargs in designs/channelizer.json.
BENCH_RUNS = test=random test=tone test=impulse test=overflow test=settings test=workload \
	test=drain test=registers test=reset_dig test=reset_core test=reset_axi test=reset_random,seed=3

# Build the bench as sign-off does, with Verilator's own random start values.
$(BENCH_PROGRAM): $(BENCH_RTL) $(ROOT)/tb/channelizer_tb.sv $(BENCH_MODELS) $(ROOT)/mk/bench.mk
	@mkdir -p $(BENCH_WORK)
	@echo "bench: building $(notdir $@)"
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(BENCH_JOBS) \
		-j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module channelizer_tb --Mdir $(BENCH_WORK)/obj -o bench \
		$(BENCH_MODELS) $(BENCH_RTL) tb/channelizer_tb.sv > $(BENCH_WORK)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_WORK)/build.log; exit 1; }

# Run every entry and print its verdict, the last line it printed.
bench: $(BENCH_PROGRAM)
	@cd $(ROOT) && failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_WORK)/run.$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=8.5106 > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
		grep -m 1 '^ERROR' $$log | sed 's/^/    /'; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

signoff-bench:
	cd $(ROOT) && signoff run signoff/channel_group.toml --only lock,design,bench --out build/signoff-bench-channel_group
	cd $(ROOT) && signoff run signoff/channelizer.toml --only lock,design,bench --out build/signoff-bench-channelizer

.PHONY: bench signoff-bench
HELP_TARGETS += bench signoff-bench

# Tests on a copy of the locked bench
# The bench is locked, so the project's further tests are a patch on a copy
# of it, eco/channelizer_tb.patch, built as the bench is. The digitizer reset
# test forces bits inside dut, which the sign-off bench may not do; the port
# tests drive and read the ports alone. Neither is a run of sign-off's bench,
# which has its twelve runs already.
PATCHED_WORK = $(BENCH_WORK)/patched
PATCHED_BENCH = $(PATCHED_WORK)/channelizer_tb.sv
PATCHED_JOBS ?= 4
PORT_TESTS = axi_pending reset_pending imaginary_clip

$(PATCHED_BENCH): $(ROOT)/tb/channelizer_tb.sv $(ROOT)/eco/channelizer_tb.patch
	@mkdir -p $(PATCHED_WORK)
	cd $(ROOT) && patch -s -o $@.part tb/channelizer_tb.sv eco/channelizer_tb.patch && mv $@.part $@

# Build the patched bench on the RTL given, in the folder given
define patched_build
	@mkdir -p $(2)
	@echo "patched bench: building $(2)/obj/bench"
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(PATCHED_JOBS) \
		-j $(PATCHED_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module channelizer_tb --Mdir $(2)/obj -o bench \
		$(BENCH_MODELS) $(1) $(PATCHED_BENCH) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; exit 1; }
endef

# Run one test of the patched bench built in PATCHED_DIR and print its verdict,
# the last line it printed; fail unless it is BENCH PASS
patched-run:
	@cd $(ROOT) && log=$(PATCHED_DIR)/run.$(PATCHED_TEST).log; \
	$(PATCHED_DIR)/obj/bench +verilator+seed+1 +test=$(PATCHED_TEST) +period_ns=8.5106 > $$log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	grep -E '^ERROR$(if $(PATCHED_SHOW),|$(PATCHED_SHOW))' $$log | tail -5; \
	echo "$(PATCHED_TEST): $${verdict:-no verdict}"; \
	[ "$$verdict" = "BENCH PASS" ]

$(PATCHED_WORK)/rtl/obj/bench: $(PATCHED_BENCH) $(BENCH_RTL) $(BENCH_MODELS)
	$(call patched_build,$(BENCH_RTL),$(PATCHED_WORK)/rtl)

# Digitizer reset test
drop-reset: $(PATCHED_WORK)/rtl/obj/bench
	@$(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/rtl PATCHED_TEST=drop_reset \
		PATCHED_SHOW='reads around dig_rst_n'

# Show that the test fails on the FIFO without the count's guard
DROP_RESET_FAULT = $(ROOT)/tests/cases/drop_reset/unguarded_count.patch
DROP_RESET_FAULT_FIFO = $(PATCHED_WORK)/unguarded/sample_fifo.sv
DROP_RESET_FAULT_RTL = $(filter-out %/sample_fifo.sv,$(BENCH_RTL)) $(DROP_RESET_FAULT_FIFO)

$(DROP_RESET_FAULT_FIFO): $(ROOT)/rtl/top/sample_fifo.sv $(DROP_RESET_FAULT)
	@mkdir -p $(dir $@)
	patch -s -o $@.part $(ROOT)/rtl/top/sample_fifo.sv $(DROP_RESET_FAULT) && mv $@.part $@

$(PATCHED_WORK)/unguarded/obj/bench: $(PATCHED_BENCH) $(DROP_RESET_FAULT_RTL) $(BENCH_MODELS)
	$(call patched_build,$(DROP_RESET_FAULT_RTL),$(PATCHED_WORK)/unguarded)

drop-reset-test: $(PATCHED_WORK)/unguarded/obj/bench
	@if $(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/unguarded PATCHED_TEST=drop_reset \
		PATCHED_SHOW='reads around dig_rst_n'; then \
	  echo "drop-reset-test: the test passed on the unguarded count"; exit 1; \
	fi; \
	grep -q '^ERROR' $(PATCHED_WORK)/unguarded/run.drop_reset.log || { echo "drop-reset-test: no ERROR line"; exit 1; }; \
	echo "drop-reset-test: the test fails on the unguarded count, as it must"

# Port tests: one access at a time, the answer to an access pending at
# rst_n, and the forward FFT's flag on a clip of a sum's imaginary part alone
port-tests: $(PATCHED_WORK)/rtl/obj/bench
	@failed=0; for test in $(PORT_TESTS); do \
	  $(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/rtl PATCHED_TEST=$$test \
		PATCHED_SHOW='accesses|answered SLVERR, [0-9]+ OKAY|checked against flags' || failed=1; \
	done; exit $$failed

# Show that each port test fails on the one-line fault of the RTL that it is
# there for. tests/cases/port_faults/faults.txt names, a line each, the fault
# (a patch in that folder, which names the file it changes), the test, and
# the text that the test's first ERROR line must hold.
PORT_FAULT_DIR = $(ROOT)/tests/cases/port_faults
PORT_FAULT_TABLE = $(PORT_FAULT_DIR)/faults.txt
PORT_FAULT_NAMES = $(shell awk '!/^#/ && NF { print $$1 }' $(PORT_FAULT_TABLE))
port_fault_file = $(shell sed -n '1s|^--- a/||p' $(PORT_FAULT_DIR)/$(1).patch)
port_fault_rtl = $(filter-out $(ROOT)/$(call port_fault_file,$(1)),$(BENCH_RTL)) \
	$(PATCHED_WORK)/$(1)/$(notdir $(call port_fault_file,$(1)))

define port_fault_rules
$(PATCHED_WORK)/$(1)/$(notdir $(call port_fault_file,$(1))): $(ROOT)/$(call port_fault_file,$(1)) $(PORT_FAULT_DIR)/$(1).patch
	@mkdir -p $$(dir $$@)
	patch -s -o $$@.part $(ROOT)/$(call port_fault_file,$(1)) $(PORT_FAULT_DIR)/$(1).patch && mv $$@.part $$@

$(PATCHED_WORK)/$(1)/obj/bench: $(PATCHED_BENCH) $(call port_fault_rtl,$(1)) $(BENCH_MODELS)
	$$(call patched_build,$(call port_fault_rtl,$(1)),$(PATCHED_WORK)/$(1))
endef
$(foreach fault,$(PORT_FAULT_NAMES),$(eval $(call port_fault_rules,$(fault))))

port-tests-faults: $(foreach fault,$(PORT_FAULT_NAMES),$(PATCHED_WORK)/$(fault)/obj/bench)
	@test -n "$(PORT_FAULT_NAMES)" || { echo "port-tests-faults: no fault in $(PORT_FAULT_TABLE)"; exit 1; }
	@awk '!/^#/ && NF' $(PORT_FAULT_TABLE) | while read -r fault test expected; do \
	  if [ -z "$$expected" ]; then echo "port-tests-faults: unreadable line for $$fault"; exit 1; fi; \
	  if $(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/$$fault PATCHED_TEST=$$test < /dev/null; then \
	    echo "port-tests-faults: $$test passed on fault $$fault"; exit 1; \
	  fi; \
	  first=$$(grep -m 1 '^ERROR' $(PATCHED_WORK)/$$fault/run.$$test.log); \
	  case "$$first" in \
	    *"$$expected"*) echo "port-tests-faults: $$test fails on fault $$fault, as it must";; \
	    *) echo "port-tests-faults: $$test on fault $$fault failed without '$$expected'"; exit 1;; \
	  esac; \
	done

.PHONY: patched-run drop-reset drop-reset-test port-tests port-tests-faults
HELP_TARGETS += drop-reset drop-reset-test port-tests port-tests-faults
