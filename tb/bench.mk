# ----------------------------------------------------------------------------
# bench.mk  Testbench build and runs
# ----------------------------------------------------------------------------

VERILATOR     ?= verilator
BENCH_THREADS ?= 4
BENCH_BUILD   := $(BUILD)/bench
BENCH_PERIOD  ?= 1.111
BENCH_LIMIT_S ?= 40

# Kit model of the clock-gate cell, read where it lies
FLOW_HOME     ?= /opt/orfs/flow
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Sources, in dependency order
# ----------------------------------------------------------------------------

BENCH_RTL := \
    rtl/common/vrf_pkg.sv \
    rtl/common/vrf_clock_gate.sv \
    rtl/common/vrf_sync.sv \
    rtl/common/vrf_reset_sync.sv \
    rtl/models/fakeregfile_64x64.sv \
    rtl/bank/vrf_sram.sv \
    rtl/bank/vrf_visible.sv \
    rtl/bank/vrf_read.sv \
    rtl/bank/vrf_tags.sv \
    rtl/bank/vrf_write_queue.sv \
    rtl/bank/vrf_restore.sv \
    rtl/bank/vrf_bank_bist.sv \
    rtl/bank/vrf_bank.sv \
    rtl/top/vrf_bist_golden_pkg.sv \
    rtl/top/vrf_reset.sv \
    rtl/top/vrf_port.sv \
    rtl/top/vrf_flow.sv \
    rtl/top/vrf_merge.sv \
    rtl/top/vrf_axi.sv \
    rtl/top/vrf_bist.sv \
    rtl/top/vrf_top.sv

BENCH_SOURCES := tb/vrf_tb.sv

BENCH_RUNS := workload third idle restore nesting vectors \
              reset_clk reset_axi reset_min axi bist_pin bist_axi

BENCH_BINARY := $(BENCH_BUILD)/obj/Vvrf_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	@test -f $(KIT_SEQ_MODEL) || { echo "bench: missing $(KIT_SEQ_MODEL)"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    --top-module vrf_tb -Mdir $(BENCH_BUILD)/obj -o Vvrf_tb \
	    $(KIT_SEQ_MODEL) $(BENCH_RTL) $(BENCH_SOURCES) \
	    > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run goes ahead even when one fails, then the summary decides. A run
# passes only when its last line is BENCH PASS.
bench: $(BENCH_BINARY)
	@rm -f $(BENCH_BUILD)/summary.txt
	@start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_BUILD)/$$run.log; \
	    timeout 120 $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	    printf '%-10s %s %s\n' $$run $$verdict "$$(grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')" \
	        | tee -a $(BENCH_BUILD)/summary.txt; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "bench: all runs took $$seconds s (limit $(BENCH_LIMIT_S) s)" | tee -a $(BENCH_BUILD)/summary.txt; \
	if grep -q ' FAIL' $(BENCH_BUILD)/summary.txt; then echo "bench: FAIL"; exit 1; fi; \
	if [ $$(echo "$$seconds > $(BENCH_LIMIT_S)" | bc) -eq 1 ]; then echo "bench: FAIL, over the time limit"; exit 1; fi; \
	echo "bench: PASS"

bench-run-%: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD)

.PHONY: bench bench-build
