# ----------------------------------------------------------------------------
# analysis.mk  Flat timing and final checks of the block
# ----------------------------------------------------------------------------

SHELL            := /bin/bash
BUILD            ?= build
FLOW_HOME        ?= /opt/orfs/flow
ANALYSIS         ?= $(BUILD)/analysis
ANALYSIS_SOURCE  ?= handoff
ANALYSIS_MODES   := func shift bist
ANALYSIS_CORNERS := slow fast

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed hand-off is the default. ANALYSIS_SOURCE can name an earlier
# stage instead (3_place, 4_cts, 5_1_grt), whose databases give netlists and
# placement-estimated parasitics. Clocks are propagated from 4_cts on.
ifeq ($(ANALYSIS_SOURCE),handoff)
  ANALYSIS_BANK_V    := $(BUILD)/handoff/vrf_bank/vrf_bank.v
  ANALYSIS_BANK_SPEF := $(BUILD)/handoff/vrf_bank/vrf_bank.spef
  ANALYSIS_TOP_V     := $(BUILD)/handoff/vrf_top/vrf_top.v
  ANALYSIS_TOP_SPEF  := $(BUILD)/handoff/vrf_top/vrf_top.spef
  ANALYSIS_VIEWS     := $(BUILD)/vrf_bank/abstract
  ANALYSIS_TREE      := 1
  ANALYSIS_BANK_DB   := $(BUILD)/vrf_bank/results/6_final.odb
  ANALYSIS_TOP_DB    := $(BUILD)/vrf_top/results/6_final.odb
else
  ANALYSIS_BANK_V    := $(ANALYSIS)/$(ANALYSIS_SOURCE)/vrf_bank.v
  ANALYSIS_BANK_SPEF := $(ANALYSIS)/$(ANALYSIS_SOURCE)/vrf_bank.spef
  ANALYSIS_TOP_V     := $(ANALYSIS)/$(ANALYSIS_SOURCE)/vrf_top.v
  ANALYSIS_TOP_SPEF  := $(ANALYSIS)/$(ANALYSIS_SOURCE)/vrf_top.spef
  ANALYSIS_VIEWS     := $(BUILD)/vrf_bank/abstract
  ANALYSIS_TREE      := $(if $(filter 1_% 2_% 3_%,$(ANALYSIS_SOURCE)),0,1)
  ANALYSIS_BANK_DB   := $(BUILD)/vrf_bank/results/$(ANALYSIS_SOURCE).odb
  ANALYSIS_TOP_DB    := $(BUILD)/vrf_top/results/$(ANALYSIS_SOURCE).odb
endif
ANALYSIS_BANK_START := $(BUILD)/vrf_bank/results/2_floorplan.odb
ANALYSIS_OUT        := $(ANALYSIS)/$(ANALYSIS_SOURCE)
HOLD                ?= $(BUILD)/hold
FLAT_DIR            := $(ANALYSIS_OUT)/flat

# Library lists as the bank's flow has them, the SRAM model included
ANALYSIS_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/vrf_$(1)/config.mk WORK_HOME=$(CURDIR)/$(ANALYSIS)/orfs
ANALYSIS_LIBS = $(shell $(call ANALYSIS_ORFS,$(1)) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')
ANALYSIS_LIBS_slow = $(call ANALYSIS_LIBS,bank,SLOW)
ANALYSIS_LIBS_fast = $(call ANALYSIS_LIBS,bank,FAST)
ANALYSIS_LIBS_typical = $(call ANALYSIS_LIBS,bank,TYPICAL)

.PHONY: analysis analysis-stage-inputs flat-timing final-checks analysis-bad view-arcs view-arcs-bad

analysis: flat-timing final-checks view-arcs

# ----------------------------------------------------------------------------
# Netlists and parasitics of an earlier stage
# ----------------------------------------------------------------------------
analysis-stage-inputs: $(ANALYSIS_BANK_V) $(ANALYSIS_TOP_V)

$(ANALYSIS)/%/vrf_bank.v $(ANALYSIS)/%/vrf_bank.spef: $(BUILD)/vrf_bank/results/%.odb scripts/final_checks_placed.tcl
	@mkdir -p $(ANALYSIS)/$*
	@echo "openroad: netlist and parasitics of $<"
	@PLACED_OUT=$(ANALYSIS)/$*/vrf_bank PLACED_DB=$< \
	PLACED_LIBS='$(call ANALYSIS_LIBS,bank,SLOW)' SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  openroad -no_splash -threads 1 -exit scripts/final_checks_placed.tcl > $(ANALYSIS)/$*/vrf_bank.log 2>&1

$(ANALYSIS)/%/vrf_top.v $(ANALYSIS)/%/vrf_top.spef: $(BUILD)/vrf_top/results/%.odb scripts/final_checks_placed.tcl
	@mkdir -p $(ANALYSIS)/$*
	@echo "openroad: netlist and parasitics of $<"
	@PLACED_OUT=$(ANALYSIS)/$*/vrf_top PLACED_DB=$< \
	PLACED_LIBS='$(call ANALYSIS_LIBS,top,SLOW)' SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  openroad -no_splash -threads 1 -exit scripts/final_checks_placed.tcl > $(ANALYSIS)/$*/vrf_top.log 2>&1

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, flat and on the bank views. A
# session records its exit code and the summary judges them all, so that
# every session is reported. Each session takes one thread: run make -j2.
FLAT_INPUTS := $(ANALYSIS_BANK_V) $(ANALYSIS_BANK_SPEF) $(ANALYSIS_TOP_V) $(ANALYSIS_TOP_SPEF) scripts/flat_timing.tcl

define flat_session
$(FLAT_DIR)/$(1)_$(2)_$(3).done: $(FLAT_INPUTS) constraints/vrf_top/$(2).sdc \
    $(if $(filter view,$(1)),$(ANALYSIS_VIEWS)/vrf_bank_$(3).lib)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).rpt $(FLAT_DIR)/$(1)_$(2)_$(3).boundary
	@echo "sta: $(1) $(2) $(3)"
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_DIR) FLAT_SDC=constraints/vrf_top/$(2).sdc \
	FLAT_TOP_V=$(ANALYSIS_TOP_V) FLAT_TOP_SPEF=$(ANALYSIS_TOP_SPEF) \
	FLAT_BANK_V=$(ANALYSIS_BANK_V) FLAT_BANK_SPEF=$(ANALYSIS_BANK_SPEF) \
	FLAT_VIEW=$(if $(filter view,$(1)),$(ANALYSIS_VIEWS)/vrf_bank_$(3).lib) \
	FLAT_OPEN_GATES=$(if $(filter open,$(1)),1) \
	FLAT_LIBS='$$(ANALYSIS_LIBS_$(3))' FLAT_TREE=$(ANALYSIS_TREE) \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1; \
	echo $$$$? > $$@
	@tail -1 $(FLAT_DIR)/$(1)_$(2)_$(3).log
endef

# The open sessions time shift with the clock gates passing the clock.
FLAT_RUNS := $(foreach label,flat view,$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS), \
               $(label)_$(mode)_$(corner)))) $(foreach corner,$(ANALYSIS_CORNERS),open_shift_$(corner))
FLAT_SESSIONS := $(addprefix $(FLAT_DIR)/,$(addsuffix .done,$(FLAT_RUNS)))
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_session,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run))))))

flat-timing: $(FLAT_SESSIONS)
	set -o pipefail; python3 scripts/final_checks_boundary.py $(FLAT_DIR) $(ANALYSIS_MODES) -- $(ANALYSIS_CORNERS) \
	  | tee $(FLAT_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Clock-to-output tables of the views
# ----------------------------------------------------------------------------
# Each level is timed as its views are written, without derates, and the
# earliest arrival at each output is compared with the view's table (run
# record views_2). The bank's views are judged against the early derate that
# the top's constraints put on them; the top's ratios are reported for the
# integration notes. Both SDCs set a load of 4 fF on every output.
VIEW_ARCS_DIR       := $(ANALYSIS_OUT)/view_arcs
VIEW_ARCS_CORNERS   := slow typical fast
VIEW_ARCS_LOAD      := 4
VIEW_ARCS_TOLERANCE := 0.5
VIEW_ARCS_BANK      := $(if $(filter handoff,$(ANALYSIS_SOURCE)),$(BUILD)/handoff/vrf_bank,$(BUILD)/vrf_bank/abstract)
VIEW_ARCS_TOP       := $(if $(filter handoff,$(ANALYSIS_SOURCE)),$(BUILD)/handoff/vrf_top,$(BUILD)/vrf_top/abstract)

$(VIEW_ARCS_DIR)/%.sdc: constraints/%/func.sdc
	@mkdir -p $(VIEW_ARCS_DIR)
	grep -v set_driving_cell $< > $@

define view_arcs_session
$(VIEW_ARCS_DIR)/vrf_$(1)_$(2).tsv: $(VIEW_ARCS_DIR)/vrf_$(1).sdc scripts/view_arcs.tcl \
    $(if $(filter bank,$(1)),$(ANALYSIS_BANK_V) $(ANALYSIS_BANK_SPEF),$(ANALYSIS_TOP_V) $(ANALYSIS_TOP_SPEF) $(VIEW_ARCS_BANK)/vrf_bank_$(2).lib)
	@echo "sta: clock-to-output arrivals of vrf_$(1), $(2)"
	@ARCS_LIBS='$$(ANALYSIS_LIBS_$(2))' ARCS_DESIGN=vrf_$(1) ARCS_SDC=$(VIEW_ARCS_DIR)/vrf_$(1).sdc ARCS_OUT=$$@.tmp \
	ARCS_V=$(if $(filter bank,$(1)),$(ANALYSIS_BANK_V),$(ANALYSIS_TOP_V)) \
	ARCS_SPEF=$(if $(filter bank,$(1)),$(ANALYSIS_BANK_SPEF),$(ANALYSIS_TOP_SPEF)) \
	ARCS_VIEWS=$(if $(filter top,$(1)),$(VIEW_ARCS_BANK)/vrf_bank_$(2).lib) \
	  sta -no_splash -threads 1 -exit scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/vrf_$(1)_$(2).log 2>&1 \
	  || { tail -3 $(VIEW_ARCS_DIR)/vrf_$(1)_$(2).log; exit 1; }
	@grep -q '^VIEW ARCS: ' $(VIEW_ARCS_DIR)/vrf_$(1)_$(2).log || { tail -3 $(VIEW_ARCS_DIR)/vrf_$(1)_$(2).log; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach level,bank top,$(foreach corner,$(VIEW_ARCS_CORNERS),$(eval $(call view_arcs_session,$(level),$(corner)))))

VIEW_ARCS_TSV := $(foreach level,bank top,$(foreach corner,$(VIEW_ARCS_CORNERS),$(VIEW_ARCS_DIR)/vrf_$(level)_$(corner).tsv))

# Early and late views of a level: $(1) level, $(2) views folder, $(3) suffix
# of the early views. The tolerance covers the linear interpolation of the
# late table between its load points around 4 fF.
VIEW_ARCS_PAIR = python3 scripts/view_arcs.py --level $(1) --load $(VIEW_ARCS_LOAD) --views $(2) \
  --arrivals $(VIEW_ARCS_DIR) --early $(3) --early-derate 0.95 --tolerance $(VIEW_ARCS_TOLERANCE) $(VIEW_ARCS_CORNERS)

# Every judgement runs and is printed, and any failure fails the target.
view-arcs: $(VIEW_ARCS_TSV)
	set -o pipefail; status=0; { \
	  python3 scripts/view_arcs.py --level vrf_bank --load $(VIEW_ARCS_LOAD) --views $(VIEW_ARCS_BANK) \
	    --arrivals $(VIEW_ARCS_DIR) --sdc constraints/vrf_top/func.sdc $(VIEW_ARCS_CORNERS) || status=1; echo; \
	  python3 scripts/view_arcs.py --level vrf_top --load $(VIEW_ARCS_LOAD) --views $(VIEW_ARCS_TOP) \
	    --arrivals $(VIEW_ARCS_DIR) $(VIEW_ARCS_CORNERS) || status=1; echo; \
	  $(call VIEW_ARCS_PAIR,vrf_bank,$(VIEW_ARCS_BANK),_early) || status=1; echo; \
	  $(call VIEW_ARCS_PAIR,vrf_top,$(VIEW_ARCS_TOP),_early) || status=1; \
	} | tee $(VIEW_ARCS_DIR)/summary.txt; test $$status -eq 0 && ! grep -q '^VIEW ARCS FAIL' $(VIEW_ARCS_DIR)/summary.txt

# The bank views' derate put back to the top's own 0.95 must fail, and so
# must the single late view of the bank taken as its early view.
view-arcs-bad: $(VIEW_ARCS_TSV)
	@mkdir -p $(ANALYSIS_BAD)
	sed 's/^\(  set_timing_derate -early \)[0-9.]*\( -cell_delay \$$bank_views\)$$/\10.95\2/' \
	  constraints/vrf_top/func.sdc > $(ANALYSIS_BAD)/func_view_derate.sdc
	grep -q -- '-early 0.95 -cell_delay $$bank_views' $(ANALYSIS_BAD)/func_view_derate.sdc
	$(call analysis_refusal,view_arcs_derate, \
	  python3 scripts/view_arcs.py --level vrf_bank --load $(VIEW_ARCS_LOAD) --views $(VIEW_ARCS_BANK) \
	  --arrivals $(VIEW_ARCS_DIR) --sdc $(ANALYSIS_BAD)/func_view_derate.sdc $(VIEW_ARCS_CORNERS), \
	  "MISS" "VIEW ARCS FAIL: the early derate 0.95")
	@rm -rf $(ANALYSIS_BAD)/single && mkdir -p $(ANALYSIS_BAD)/single
	$(foreach corner,$(VIEW_ARCS_CORNERS),cp $(VIEW_ARCS_BANK)/vrf_bank_$(corner).lib $(ANALYSIS_BAD)/single/ && \
	  cp $(VIEW_ARCS_BANK)/vrf_bank_$(corner).lib $(ANALYSIS_BAD)/single/vrf_bank_$(corner)_single.lib &&) true
	$(call analysis_refusal,view_arcs_single, \
	  $(call VIEW_ARCS_PAIR,vrf_bank,$(ANALYSIS_BAD)/single,_single), \
	  "slow .* MISS" "typical .* MISS" "fast .* MISS" "VIEW ARCS FAIL: the views of vrf_bank miss")

# ----------------------------------------------------------------------------
# Size, threshold mix and floorplan
# ----------------------------------------------------------------------------
FINAL_CHECKS = openroad -python -no_splash -threads 1 -exit scripts/final_checks.py \
  BANK_START=$(ANALYSIS_BANK_START) \
  BANK_TARGETS=flow/vrf_bank/targets.toml TOP_TARGETS=flow/vrf_top/targets.toml

# The hold buffers of both levels' final databases are counted by cause, the
# minimum input delay that the top delivers to the banks is held to the
# bank's budget (hold.mk), and the paths from the BIST enable register must
# be timed (bist_enable.mk), in the same step.
final-checks: $(HOLD)/final/vrf_bank/done $(HOLD)/final/vrf_top/done
	@mkdir -p $(ANALYSIS_OUT)
	set -o pipefail; status=0; \
	$(FINAL_CHECKS) LIMITS=scripts/final_checks.toml SPEC=doc/specification.rst \
	  BANK_DB=$(ANALYSIS_BANK_DB) TOP_DB=$(ANALYSIS_TOP_DB) | tee $(ANALYSIS_OUT)/final_checks.txt || status=1; \
	$(MAKE) --no-print-directory hold-count || status=1; \
	$(MAKE) --no-print-directory hold-budget || status=1; \
	$(MAKE) --no-print-directory bist-enable || status=1; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check runs once on an input that must make it fail, and the target
# fails if it passes or fails for another reason.
ANALYSIS_BAD := $(ANALYSIS_OUT)/bad

define analysis_refusal
	@if $(2) > $(ANALYSIS_BAD)/$(1).log 2>&1; then echo "bad input $(1): passed"; exit 1; fi
	@for pattern in $(3); do \
	  grep -q -e "$$pattern" $(ANALYSIS_BAD)/$(1).log || { echo "bad input $(1): no '$$pattern'"; exit 1; }; \
	done
	@echo "bad input $(1): failed as expected"
endef

# A keep-out in the spine next to the port strip, where the routed top has
# cells and wires
BAD_KEEPOUT       := 40,70,60,90
BAD_KEEPOUT_WIRES := $(if $(filter handoff 5_2% 5_3% 6_%,$(ANALYSIS_SOURCE)),"MISS  keep-out signal wires")

BAD_FLAT = FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(ANALYSIS_BAD) \
  FLAT_TOP_V=$(ANALYSIS_TOP_V) FLAT_TOP_SPEF=$(ANALYSIS_TOP_SPEF) FLAT_BANK_V=$(ANALYSIS_BANK_V) \
  FLAT_LIBS='$(ANALYSIS_LIBS_slow)' FLAT_TREE=$(ANALYSIS_TREE) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl

analysis-bad:
	@mkdir -p $(ANALYSIS_BAD)
	sed 's/^set clk_period  1111$$/set clk_period  300/' constraints/vrf_top/func.sdc > $(ANALYSIS_BAD)/func_300ps.sdc
	sed -e 's/^slvt_share_max = .*/slvt_share_max = 0.01/' -e 's/^channel_max_um = .*/channel_max_um = 1.0/' \
	  scripts/final_checks.toml > $(ANALYSIS_BAD)/limits.toml
	sed '/^Block /y/0123456789/1111111111/' doc/specification.rst > $(ANALYSIS_BAD)/specification.rst
	sed -e 's/^stitched .*/stitched   = true/' -e 's/^chains .*/chains     = 5/' flow/vrf_bank/targets.toml \
	  > $(ANALYSIS_BAD)/bank_targets.toml
	$(call analysis_refusal,flat_missing_spef, \
	  FLAT_SDC=constraints/vrf_top/func.sdc FLAT_BANK_SPEF=$(ANALYSIS_BAD)/missing.spef $(BAD_FLAT), \
	  "missing input")
	$(call analysis_refusal,flat_300ps, \
	  FLAT_SDC=$(ANALYSIS_BAD)/func_300ps.sdc FLAT_BANK_SPEF=$(ANALYSIS_BANK_SPEF) $(BAD_FLAT), \
	  "FAULT setup WNS -" "FLAT FAIL")
	$(call analysis_refusal,final_limits, \
	  $(FINAL_CHECKS) LIMITS=$(ANALYSIS_BAD)/limits.toml SPEC=$(ANALYSIS_BAD)/specification.rst \
	  BANK_DB=$(ANALYSIS_BANK_DB) TOP_DB=$(ANALYSIS_TOP_DB) KEEPOUT=$(BAD_KEEPOUT), \
	  "MISS  SLVT share bank" "MISS  SLVT share top" "MISS  SLVT share block" "MISS  channel u_bank0-u_bank1" \
	  "MISS  planned size" "MISS  keep-out instances" "MISS  keep-out supply wires" $(BAD_KEEPOUT_WIRES) \
	  "FINAL CHECKS FAIL")
	$(call analysis_refusal,final_swapped, \
	  $(FINAL_CHECKS) LIMITS=scripts/final_checks.toml SPEC=doc/specification.rst \
	  BANK_DB=$(ANALYSIS_TOP_DB) TOP_DB=$(ANALYSIS_BANK_DB), \
	  "holds vrf_top" "not vrf_bank")
	$(call analysis_refusal,floorplan_chains, \
	  openroad -python -no_splash -threads 1 -exit scripts/check_floorplan.py $(ANALYSIS_BAD)/bank_targets.toml \
	  $(ANALYSIS_BANK_DB) START_DB=$(ANALYSIS_BANK_START) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6, \
	  "MISS  scan chain count" "PASS  every scan flop on a chain" "FLOORPLAN FAIL")
