# ----------------------------------------------------------------------------
# netlist.mk  Scan, four-state and bench runs on the final netlists
# ----------------------------------------------------------------------------

NETSIM_BUILD        := $(BUILD)/netsim
NETSIM_BANK_NETLIST ?= $(BUILD)/handoff/vrf_bank/vrf_bank.v
NETSIM_TOP_NETLIST  ?= $(BUILD)/handoff/vrf_top/vrf_top.v
NETSIM_THREADS      ?= 2
NETSIM_LIMIT_S      ?= 1800
IVERILOG            ?= iverilog
VVP                 ?= vvp
PYTHON              ?= python3
VERILATOR           ?= verilator
FLOW_HOME           ?= /opt/orfs/flow

NETSIM_SRAM_MODEL := rtl/models/fakeregfile_64x64.sv
NETSIM_KIT        := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_MODELS := \
    $(NETSIM_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(NETSIM_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v \
    $(NETSIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(NETSIM_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    $(NETSIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(NETSIM_KIT)/empty.v

# Missing inputs stop the run with their name
$(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST) $(NETSIM_KIT_MODELS):
	@echo "netsim: missing input $@"; exit 1

# The stamps change only with the netlists' paths or contents, so that a
# netlist given by another path with an older date still rebuilds what uses it
$(NETSIM_BUILD)/bank.md5: $(NETSIM_BANK_NETLIST) netsim-force
	@mkdir -p $(@D); md5sum $(NETSIM_BANK_NETLIST) > $@.$$$$; cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@

$(NETSIM_BUILD)/top.md5: $(NETSIM_TOP_NETLIST) netsim-force
	@mkdir -p $(@D); md5sum $(NETSIM_TOP_NETLIST) > $@.$$$$; cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@

netsim-force:

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has Verilog models of the RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones renamed.
NETSIM_CELLS := $(NETSIM_BUILD)/cells

$(NETSIM_CELLS)/asap7_%.v: $(NETSIM_KIT_MODELS)
	mkdir -p $(NETSIM_CELLS)
	cat $(NETSIM_KIT_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Verilator reads the kit's combinational models without their specify
# blocks, which hold only zero delays. Kept, they made the flat build take 8
# minutes instead of 5 and the runs twice as long. The sequential cells come
# from tb/netlist/netlist_cells.sv in place of the kit's.
NETSIM_KIT_LOGIC := $(filter-out %_SEQ_RVT_TT_220101.v,$(NETSIM_KIT_MODELS))

$(NETSIM_CELLS)/logic_%.v: $(NETSIM_KIT_LOGIC)
	mkdir -p $(NETSIM_CELLS)
	cat $(NETSIM_KIT_LOGIC) \
	    | sed -e '/\/\/ Timing/,/endspecify/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

$(NETSIM_CELLS)/sequential_%.v: tb/netlist/netlist_cells.sv
	mkdir -p $(NETSIM_CELLS)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

NETSIM_ICARUS_CELLS    := $(NETSIM_KIT_MODELS) $(NETSIM_CELLS)/asap7_L.v $(NETSIM_CELLS)/asap7_SL.v
NETSIM_VERILATOR_CELLS := $(foreach flavour,R L SL,$(NETSIM_CELLS)/logic_$(flavour).v $(NETSIM_CELLS)/sequential_$(flavour).v)
NETSIM_TRACE_MODELS    := $(foreach model,$(NETSIM_KIT_MODELS) $(NETSIM_SRAM_MODEL),--models $(model))
NETSIM_TRACE_SCRIPTS   := scripts/scan_shift_trace.py scripts/scan_shift_netlist.py

NETSIM_ICARUS = $(IVERILOG) -g2012 -Wno-timescale

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# A run passes only when its log ends in the given verdict line
define netsim_verdict
	@last=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1); \
	echo "netsim: $$last"; \
	case "$$last" in "$(2) PASS"*) ;; *) echo "netsim: FAIL, see $(1)"; exit 1 ;; esac
endef

NETSIM_SCAN := $(NETSIM_BUILD)/scan

$(NETSIM_SCAN)/bank/chains.svh: $(NETSIM_BUILD)/bank.md5 $(NETSIM_TRACE_SCRIPTS) $(NETSIM_KIT_MODELS)
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_trace.py --top vrf_bank --chains 4 \
	    --netlist $(NETSIM_BANK_NETLIST) $(NETSIM_TRACE_MODELS) \
	    --include $@.new --table $(@D)/chains.txt
	mv $@.new $@

$(NETSIM_SCAN)/top/chains.svh: $(NETSIM_BUILD)/top.md5 $(NETSIM_BUILD)/bank.md5 $(NETSIM_TRACE_SCRIPTS) $(NETSIM_KIT_MODELS)
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_trace.py --top vrf_top --chains 36 \
	    --netlist $(NETSIM_TOP_NETLIST) --netlist $(NETSIM_BANK_NETLIST) $(NETSIM_TRACE_MODELS) \
	    --include $@.new --table $(@D)/chains.txt
	mv $@.new $@

netsim-scan-bank: $(NETSIM_SCAN)/bank/chains.svh $(NETSIM_ICARUS_CELLS)
	@start=$$(date +%s); \
	$(NETSIM_ICARUS) -I $(NETSIM_SCAN)/bank -s scan_shift_tb -o $(NETSIM_SCAN)/bank/sim.vvp \
	    tb/netlist/scan_shift_tb.sv $(NETSIM_ICARUS_CELLS) $(NETSIM_SRAM_MODEL) $(NETSIM_BANK_NETLIST) \
	    > $(NETSIM_SCAN)/bank/build.log 2>&1 || { tail -20 $(NETSIM_SCAN)/bank/build.log; exit 1; }; \
	timeout $(NETSIM_LIMIT_S) $(VVP) -n $(NETSIM_SCAN)/bank/sim.vvp > $(NETSIM_SCAN)/bank/sim.log 2>&1; \
	grep -v 'finish called' $(NETSIM_SCAN)/bank/sim.log; \
	echo "netsim: scan shift of the bank took $$(( $$(date +%s) - start )) s"
	$(call netsim_verdict,$(NETSIM_SCAN)/bank/sim.log,SCAN)

netsim-scan-top: $(NETSIM_SCAN)/top/chains.svh $(NETSIM_ICARUS_CELLS)
	@start=$$(date +%s); \
	$(NETSIM_ICARUS) -DNETSIM_TOP -I $(NETSIM_SCAN)/top -s scan_shift_tb -o $(NETSIM_SCAN)/top/sim.vvp \
	    tb/netlist/scan_shift_tb.sv $(NETSIM_ICARUS_CELLS) $(NETSIM_SRAM_MODEL) \
	    $(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST) \
	    > $(NETSIM_SCAN)/top/build.log 2>&1 || { tail -20 $(NETSIM_SCAN)/top/build.log; exit 1; }; \
	timeout $(NETSIM_LIMIT_S) $(VVP) -n $(NETSIM_SCAN)/top/sim.vvp > $(NETSIM_SCAN)/top/sim.log 2>&1; \
	grep -v 'finish called' $(NETSIM_SCAN)/top/sim.log; \
	echo "netsim: scan shift of the top took $$(( $$(date +%s) - start )) s"
	$(call netsim_verdict,$(NETSIM_SCAN)/top/sim.log,SCAN)

# Own test of the scan check: chain 1 of the bank loses the SI connection of
# its 300th flop. The tracer must refuse the copy, and the shift with the
# intact chain table must fail on chain 1 and on no other chain.
NETSIM_CUT := $(NETSIM_SCAN)/cut

netsim-scan-cut: $(NETSIM_SCAN)/bank/chains.svh $(NETSIM_ICARUS_CELLS)
	mkdir -p $(NETSIM_CUT)
	$(PYTHON) scripts/scan_shift_trace.py --top vrf_bank --chains 4 \
	    --netlist $(NETSIM_BANK_NETLIST) $(NETSIM_TRACE_MODELS) --cut 1:300 --cut-output $(NETSIM_CUT)/vrf_bank.v
	@if $(PYTHON) scripts/scan_shift_trace.py --top vrf_bank --chains 4 --netlist $(NETSIM_CUT)/vrf_bank.v \
	    $(NETSIM_TRACE_MODELS) > $(NETSIM_CUT)/trace.log 2>&1; then \
	    echo "netsim: FAIL, the tracer accepted the cut chain"; exit 1; fi; \
	echo "netsim: tracer refused the cut copy: $$(grep ERROR $(NETSIM_CUT)/trace.log | head -1)"
	@cp $(NETSIM_SCAN)/bank/chains.svh $(NETSIM_CUT)/chains.svh; \
	$(NETSIM_ICARUS) -I $(NETSIM_CUT) -s scan_shift_tb -o $(NETSIM_CUT)/sim.vvp \
	    tb/netlist/scan_shift_tb.sv $(NETSIM_ICARUS_CELLS) $(NETSIM_SRAM_MODEL) $(NETSIM_CUT)/vrf_bank.v \
	    > $(NETSIM_CUT)/build.log 2>&1 || { tail -20 $(NETSIM_CUT)/build.log; exit 1; }; \
	timeout $(NETSIM_LIMIT_S) $(VVP) -n $(NETSIM_CUT)/sim.vvp > $(NETSIM_CUT)/sim.log 2>&1; \
	grep -E '^ +[0-9]+ ' $(NETSIM_CUT)/sim.log; \
	grep -q '^SCAN FAIL 1 of 4 chains' $(NETSIM_CUT)/sim.log \
	    && grep -qE '^ +1 .* FAIL$$' $(NETSIM_CUT)/sim.log \
	    || { echo "netsim: FAIL, the cut chain was not caught as expected"; exit 1; }; \
	echo "netsim: the cut chain failed as expected"

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------

NETSIM_XCHECK := $(NETSIM_BUILD)/xcheck

# $(1) level, $(2) testbench, $(3) netlists
define netsim_xcheck
	@mkdir -p $(NETSIM_XCHECK)/$(1); \
	start=$$(date +%s); \
	$(NETSIM_ICARUS) -s $(2) -o $(NETSIM_XCHECK)/$(1)/sim.vvp tb/netlist/$(2).sv \
	    $(NETSIM_ICARUS_CELLS) $(NETSIM_SRAM_MODEL) $(3) \
	    > $(NETSIM_XCHECK)/$(1)/build.log 2>&1 || { tail -20 $(NETSIM_XCHECK)/$(1)/build.log; exit 1; }; \
	timeout $(NETSIM_LIMIT_S) $(VVP) -n $(NETSIM_XCHECK)/$(1)/sim.vvp > $(NETSIM_XCHECK)/$(1)/sim.log 2>&1; \
	grep -v 'finish called' $(NETSIM_XCHECK)/$(1)/sim.log; \
	echo "netsim: four-state check ($(1)) took $$(( $$(date +%s) - start )) s"
endef

netsim-xcheck-bank: $(NETSIM_BANK_NETLIST) $(NETSIM_ICARUS_CELLS)
	$(call netsim_xcheck,bank,xcheck_bank_tb,$(NETSIM_BANK_NETLIST))
	$(call netsim_verdict,$(NETSIM_XCHECK)/bank/sim.log,XCHECK)

netsim-xcheck-top: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_ICARUS_CELLS)
	$(call netsim_xcheck,top,xcheck_top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST))
	$(call netsim_verdict,$(NETSIM_XCHECK)/top/sim.log,XCHECK)

# Own test of the four-state check: the flop behind bk_busy, and in a second
# copy the one behind rf_ready, loses its reset. Both runs must fail.
netsim-xcheck-bad: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_ICARUS_CELLS)
	mkdir -p $(NETSIM_XCHECK)/bad
	$(PYTHON) scripts/xcheck_inject.py --top vrf_bank --netlist $(NETSIM_BANK_NETLIST) \
	    $(NETSIM_TRACE_MODELS) --port bk_busy --output $(NETSIM_XCHECK)/bad/vrf_bank.v
	$(PYTHON) scripts/xcheck_inject.py --top vrf_top --netlist $(NETSIM_TOP_NETLIST) \
	    --block $(NETSIM_BANK_NETLIST) $(NETSIM_TRACE_MODELS) --port rf_ready --output $(NETSIM_XCHECK)/bad/vrf_top.v
	$(call netsim_xcheck,bad-bank,xcheck_bank_tb,$(NETSIM_XCHECK)/bad/vrf_bank.v)
	$(call netsim_xcheck,bad-top,xcheck_top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_XCHECK)/bad/vrf_top.v)
	@grep -q '^XCHECK FAIL' $(NETSIM_XCHECK)/bad-bank/sim.log \
	    && grep -qE '^bk_busy +[1-9]' $(NETSIM_XCHECK)/bad-bank/sim.log \
	    && grep -q '^XCHECK FAIL' $(NETSIM_XCHECK)/bad-top/sim.log \
	    && grep -qE '^rf_ready +[1-9]' $(NETSIM_XCHECK)/bad-top/sim.log \
	    || { echo "netsim: FAIL, an unreset output was not caught"; exit 1; }; \
	echo "netsim: both unreset outputs were caught as expected"

# ----------------------------------------------------------------------------
# Bench on the flat netlist
# ----------------------------------------------------------------------------

# The bench drives the top netlist, with the bank netlist linked under each
# of the eight bank instances. A driver of its own replaces the generated
# main, watches bist_pass and writes the SAIF, so the bench writes no file.
NETSIM_FLAT         := $(NETSIM_BUILD)/flat
NETSIM_FLAT_SOURCES := tb/netlist/netlist.vlt tb/netlist/netlist_main.cpp
NETSIM_FLAT_DEPENDS := $(NETSIM_BUILD)/top.md5 $(NETSIM_BUILD)/bank.md5 $(NETSIM_VERILATOR_CELLS) \
                       $(NETSIM_FLAT_SOURCES) tb/vrf_tb.sv rtl/common/vrf_pkg.sv tb/netlist.mk
NETSIM_BENCH_BINARY := $(NETSIM_FLAT)/bench/obj/Vvrf_tb
NETSIM_SAIF_BINARY  := $(NETSIM_FLAT)/saif/obj/Vvrf_tb
NETSIM_STUCK_BINARY := $(NETSIM_FLAT)/stuck/obj/Vvrf_tb
NETSIM_BIST_RUNS    := bist_pin bist_axi
NETSIM_PERIOD       ?= 1.111

# $(1) folder, $(2) SRAM model, $(3) more options
define netsim_verilate
	@mkdir -p $(1); \
	start=$$(date +%s); \
	$(VERILATOR) --cc --exe --build --timing --timescale 1ns/1ps --vpi -j $(NETSIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    --top-module vrf_tb -Mdir $(1)/obj -o Vvrf_tb $(3) \
	    $(NETSIM_FLAT_SOURCES) $(NETSIM_VERILATOR_CELLS) $(2) \
	    $(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST) rtl/common/vrf_pkg.sv tb/vrf_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }; \
	echo "netsim: Verilator build in $(1) took $$(( $$(date +%s) - start )) s"
endef

$(NETSIM_BENCH_BINARY): $(NETSIM_FLAT_DEPENDS) $(NETSIM_SRAM_MODEL)
	$(call netsim_verilate,$(NETSIM_FLAT)/bench,$(NETSIM_SRAM_MODEL),)

# The SAIF model is compiled without optimization, because its trace code is
# large and the runs that use it are short.
NETSIM_SAIF_OPTIONS := --trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O0 tb/netlist/netlist_saif.vlt

$(NETSIM_SAIF_BINARY): $(NETSIM_FLAT_DEPENDS) $(NETSIM_SRAM_MODEL) tb/netlist/netlist_saif.vlt
	$(call netsim_verilate,$(NETSIM_FLAT)/saif,$(NETSIM_SRAM_MODEL),$(NETSIM_SAIF_OPTIONS))

# One word of the copied SRAM model reads bit 17 as 1, in every macro
$(NETSIM_FLAT)/stuck/fakeregfile_64x64.sv: $(NETSIM_SRAM_MODEL)
	mkdir -p $(@D)
	sed -e 's/rdata_out <= memory\[raddr_in\];/rdata_out <= memory[raddr_in] | ((raddr_in == 6'"'"'d21) ? 64'"'"'h2_0000 : 64'"'"'h0);/' $< > $@
	@grep -q "64'h2_0000" $@ || { echo "netsim: the stuck-at edit did not apply to $<"; exit 1; }

$(NETSIM_STUCK_BINARY): $(NETSIM_FLAT_DEPENDS) $(NETSIM_FLAT)/stuck/fakeregfile_64x64.sv
	$(call netsim_verilate,$(NETSIM_FLAT)/stuck,$(NETSIM_FLAT)/stuck/fakeregfile_64x64.sv,)

# A bench run passes when its last bench line is BENCH PASS. The driver also
# counts the rises of bist_pass once it has been low for 16 clk cycles. The
# exit code is added to the log, where bist_log.py reads it.
define netsim_bench_run
	start=$$(date +%s); \
	timeout $(NETSIM_LIMIT_S) $(1) +test=$(2) +period_ns=$(NETSIM_PERIOD) $(4) > $(3) 2>&1; \
	code=$$?; \
	echo "NETSIM exit $$code" >> $(3); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
	rises=$$(sed -n 's/^NETSIM bist_pass_rises //p' $(3)); \
	echo "netsim: $(2) exit $$code, $${last:-no verdict}, bist_pass rose $${rises:-?} times, $$(( $$(date +%s) - start )) s"
endef

netsim-bist: $(NETSIM_BENCH_BINARY)
	@failed=0; \
	for run in $(NETSIM_BIST_RUNS); do \
	    $(call netsim_bench_run,$(NETSIM_BENCH_BINARY),$$run,$(NETSIM_FLAT)/bench/$$run.log); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ "$${rises:-0}" -lt 1 ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "netsim: BIST on the flat netlist FAIL"; exit 1; fi; \
	echo "netsim: BIST on the flat netlist PASS"

# Own test of the BIST runs: with the stuck-at SRAM model both must fail and
# bist_pass must never rise
netsim-bist-stuck: $(NETSIM_STUCK_BINARY)
	@caught=0; \
	for run in $(NETSIM_BIST_RUNS); do \
	    $(call netsim_bench_run,$(NETSIM_STUCK_BINARY),$$run,$(NETSIM_FLAT)/stuck/$$run.log); \
	    if { [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; } && [ "$$rises" = "0" ]; then caught=$$((caught + 1)); fi; \
	done; \
	if [ $$caught -ne 2 ]; then echo "netsim: FAIL, the stuck-at cell passed a BIST run"; exit 1; fi; \
	echo "netsim: the stuck-at cell failed both BIST runs as expected"

# ----------------------------------------------------------------------------
# BIST log
# ----------------------------------------------------------------------------

# The four runs are kept as files, so that the log reuses the runs of
# netsim-bist and netsim-bist-stuck while their models are unchanged. A run
# that fails still leaves its log, which bist_log.py judges.
NETSIM_BIST_LOG        := $(NETSIM_BUILD)/bist.log
NETSIM_BIST_GOOD_LOGS  := $(foreach run,$(NETSIM_BIST_RUNS),$(NETSIM_FLAT)/bench/$(run).log)
NETSIM_BIST_STUCK_LOGS := $(foreach run,$(NETSIM_BIST_RUNS),$(NETSIM_FLAT)/stuck/$(run).log)

$(NETSIM_BIST_GOOD_LOGS): $(NETSIM_FLAT)/bench/%.log: $(NETSIM_BENCH_BINARY)
	@mkdir -p $(@D); $(call netsim_bench_run,$(NETSIM_BENCH_BINARY),$*,$@.new); mv $@.new $@

$(NETSIM_BIST_STUCK_LOGS): $(NETSIM_FLAT)/stuck/%.log: $(NETSIM_STUCK_BINARY)
	@mkdir -p $(@D); $(call netsim_bench_run,$(NETSIM_STUCK_BINARY),$*,$@.new); mv $@.new $@

netsim-bist-log: $(NETSIM_BIST_GOOD_LOGS) $(NETSIM_BIST_STUCK_LOGS) tb/netlist/bist_log.py
	$(PYTHON) tb/netlist/bist_log.py --golden rtl/top/vrf_bist_golden_pkg.sv \
	    --netlist $(NETSIM_TOP_NETLIST) --netlist $(NETSIM_BANK_NETLIST) \
	    $(foreach run,$(NETSIM_BIST_RUNS),--good $(run)=$(NETSIM_FLAT)/bench/$(run).log) \
	    $(foreach run,$(NETSIM_BIST_RUNS),--stuck $(run)=$(NETSIM_FLAT)/stuck/$(run).log) \
	    --output $(NETSIM_BIST_LOG)

# ----------------------------------------------------------------------------
# Activity for power
# ----------------------------------------------------------------------------

# The first run finds the window from its FIGURE lines. The second, which
# must print the same window, traces the netlist nets over exactly that
# window, and saif_pins.py adds every cell pin from the net it sits on.
NETSIM_SAIF := $(NETSIM_BUILD)/saif

netsim-saif-%: $(NETSIM_BENCH_BINARY) $(NETSIM_SAIF_BINARY) tb/netlist/saif_pins.py
	@mkdir -p $(NETSIM_SAIF); \
	$(call netsim_bench_run,$(NETSIM_BENCH_BINARY),$*,$(NETSIM_SAIF)/$*_window.log); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "netsim: FAIL, first $* run"; exit 1; fi; \
	from=$$(sed -n 's/^FIGURE $*_start_ns //p' $(NETSIM_SAIF)/$*_window.log); \
	to=$$(sed -n 's/^FIGURE $*_end_ns //p' $(NETSIM_SAIF)/$*_window.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "netsim: FAIL, run $* printed no window"; exit 1; fi; \
	rm -f $(NETSIM_SAIF)/$*.saif $(NETSIM_SAIF)/$*.nets.saif $(NETSIM_SAIF)/$*.nets.saif.start; \
	$(call netsim_bench_run,$(NETSIM_SAIF_BINARY),$*,$(NETSIM_SAIF)/$*.log,+saif=$(NETSIM_SAIF)/$*.nets.saif +saif_from_ns=$$from +saif_to_ns=$$to); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "netsim: FAIL, SAIF $* run"; exit 1; fi; \
	if [ "$$(sed -n 's/^FIGURE $*_start_ns //p' $(NETSIM_SAIF)/$*.log)" != "$$from" ]; then \
	    echo "netsim: FAIL, the window moved between the two runs"; exit 1; fi; \
	grep '^NETSIM saif' $(NETSIM_SAIF)/$*.log; \
	grep -q '^NETSIM saif .* 2000 clk edges$$' $(NETSIM_SAIF)/$*.log \
	    || { echo "netsim: FAIL, the SAIF window is not 2000 clk cycles"; exit 1; }
	$(PYTHON) tb/netlist/saif_pins.py --saif $(NETSIM_SAIF)/$*.nets.saif --start $(NETSIM_SAIF)/$*.nets.saif.start \
	    --scope vrf_tb/dut --top vrf_top --netlist $(NETSIM_TOP_NETLIST) --netlist $(NETSIM_BANK_NETLIST) \
	    --output $(NETSIM_SAIF)/$*.saif.new
	mv $(NETSIM_SAIF)/$*.saif.new $(NETSIM_SAIF)/$*.saif
	@echo "netsim: $(NETSIM_SAIF)/$*.saif written, $$(du -h $(NETSIM_SAIF)/$*.saif | cut -f1)"

netsim-saif: netsim-saif-workload netsim-saif-third netsim-saif-idle

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

netsim: netsim-scan-bank netsim-scan-top netsim-xcheck-bank netsim-xcheck-top netsim-bist

netsim-selftest: netsim-scan-cut netsim-xcheck-bad netsim-bist-stuck

.PHONY: netsim-force netsim netsim-selftest netsim-scan-bank netsim-scan-top netsim-scan-cut netsim-xcheck-bank \
        netsim-xcheck-top netsim-xcheck-bad netsim-bist netsim-bist-stuck netsim-bist-log netsim-saif
