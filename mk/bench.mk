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

# Digitizer reset test
# The bench is locked, so the test that reads DROP_COUNT while dig_rst_n
# clears the count's bits one by one is a patch on a copy of it. It forces
# bits inside dut, which the sign-off bench may not do, so it runs here.
DROP_RESET_WORK = $(BENCH_WORK)/drop_reset
DROP_RESET_BENCH = $(DROP_RESET_WORK)/channelizer_tb.sv
DROP_RESET_FAULT = $(ROOT)/tests/cases/drop_reset/unguarded_count.patch
DROP_RESET_JOBS ?= 4

$(DROP_RESET_BENCH): $(ROOT)/tb/channelizer_tb.sv $(ROOT)/eco/channelizer_tb.patch
	@mkdir -p $(DROP_RESET_WORK)
	cd $(ROOT) && patch -s -o $@.part tb/channelizer_tb.sv eco/channelizer_tb.patch && mv $@.part $@

# Build the patched bench on the RTL given, in the folder given
define drop_reset_build
	@mkdir -p $(2)
	@echo "drop_reset: building $(2)/bench"
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(DROP_RESET_JOBS) \
		-j $(DROP_RESET_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module channelizer_tb --Mdir $(2)/obj -o bench \
		$(BENCH_MODELS) $(1) $(DROP_RESET_BENCH) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; exit 1; }
endef

# Run the test and print its verdict, the last line it printed
define drop_reset_run
	@cd $(ROOT) && $(1)/obj/bench +verilator+seed+1 +test=drop_reset +period_ns=8.5106 > $(1)/run.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -1); \
	grep -E '^ERROR|reads around dig_rst_n' $(1)/run.log | tail -5; \
	echo "drop-reset: $${verdict:-no verdict}"; \
	[ "$$verdict" = "BENCH PASS" ]
endef

$(DROP_RESET_WORK)/mended/obj/bench: $(DROP_RESET_BENCH) $(BENCH_RTL) $(BENCH_MODELS)
	$(call drop_reset_build,$(BENCH_RTL),$(DROP_RESET_WORK)/mended)

drop-reset: $(DROP_RESET_WORK)/mended/obj/bench
	$(call drop_reset_run,$(DROP_RESET_WORK)/mended)

# Show that the test fails on the FIFO without the count's guard
DROP_RESET_FAULT_FIFO = $(DROP_RESET_WORK)/unguarded/sample_fifo.sv
DROP_RESET_FAULT_RTL = $(filter-out %/sample_fifo.sv,$(BENCH_RTL)) $(DROP_RESET_FAULT_FIFO)

$(DROP_RESET_FAULT_FIFO): $(ROOT)/rtl/top/sample_fifo.sv $(DROP_RESET_FAULT)
	@mkdir -p $(dir $@)
	patch -s -o $@.part $(ROOT)/rtl/top/sample_fifo.sv $(DROP_RESET_FAULT) && mv $@.part $@

$(DROP_RESET_WORK)/unguarded/obj/bench: $(DROP_RESET_BENCH) $(DROP_RESET_FAULT_RTL) $(BENCH_MODELS)
	$(call drop_reset_build,$(DROP_RESET_FAULT_RTL),$(DROP_RESET_WORK)/unguarded)

drop-reset-test: $(DROP_RESET_WORK)/unguarded/obj/bench
	@if $(MAKE) --no-print-directory drop-reset-unguarded; then \
	  echo "drop-reset-test: the test passed on the unguarded count"; exit 1; \
	fi; \
	grep -q '^ERROR' $(DROP_RESET_WORK)/unguarded/run.log || { echo "drop-reset-test: no ERROR line"; exit 1; }; \
	echo "drop-reset-test: the test fails on the unguarded count, as it must"

drop-reset-unguarded:
	$(call drop_reset_run,$(DROP_RESET_WORK)/unguarded)

.PHONY: drop-reset drop-reset-test drop-reset-unguarded
HELP_TARGETS += drop-reset drop-reset-test
