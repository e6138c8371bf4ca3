# ----------------------------------------------------------------------------
# hold.mk  Hold buffers by cause
# ----------------------------------------------------------------------------
#
# make hold-count      both levels' final databases: each hold buffer put down
#                      to the worst hold path that it serves, on the extracted
#                      parasitics, and the bank's counts judged against
#                      [hold_buffers.vrf_bank] in scripts/final_checks.toml
#                      (part of make final-checks)
# make hold-diagnosis  the bank's clock-tree database with its hold buffers
#                      taken out, on the flow's placement estimate: the hold
#                      slack and skew that called each buffer
#
# scripts/hold_buffers.tcl writes the tables, one openroad session for each
# corner, and scripts/hold_buffers.py joins them.

HOLD            ?= $(BUILD)/hold
HOLD_DIAG_STAGE ?= 4_cts
HOLD_LIBS        = $(call ANALYSIS_LIBS,$(1),$(2))

# level, database, output folder, remove (1/0), parasitics of the corner (or
# empty), clock layer of the estimate (or empty), corner
define hold_session
	@mkdir -p $(3)
	@HOLD_CORNER=$(7) HOLD_LIBS='$(call HOLD_LIBS,$(1),$(if $(filter slow,$(7)),SLOW,FAST))' \
	HOLD_SDC=constraints/vrf_$(1)/func.sdc SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	HOLD_DB=$(2) HOLD_OUT=$(3) HOLD_REMOVE=$(4) HOLD_SPEF=$(5) HOLD_CLOCK_LAYER=$(6) \
	  openroad -no_splash -threads 1 -exit scripts/hold_buffers.tcl > $(3)/$(7).log 2>&1 \
	  || { echo "hold buffers: openroad failed on $(2) at $(7), see $(3)/$(7).log"; exit 1; }
endef

$(HOLD)/final/vrf_%/done: $(BUILD)/vrf_%/results/6_final.odb $(BUILD)/vrf_%/results/6_final.spef \
    scripts/hold_buffers.tcl constraints/vrf_%/func.sdc
	@rm -rf $(@D)
	$(call hold_session,$*,$(BUILD)/vrf_$*/results/6_final.odb,$(@D),0,$(BUILD)/vrf_$*/results/6_final.spef,,slow)
	$(call hold_session,$*,$(BUILD)/vrf_$*/results/6_final.odb,$(@D),0,$(BUILD)/vrf_$*/results/6_final.spef,,fast)
	@touch $@

$(HOLD)/$(HOLD_DIAG_STAGE)/vrf_bank/done: $(BUILD)/vrf_bank/results/$(HOLD_DIAG_STAGE).odb \
    scripts/hold_buffers.tcl constraints/vrf_bank/func.sdc
	@rm -rf $(@D)
	$(call hold_session,bank,$<,$(@D),1,,M5,slow)
	$(call hold_session,bank,$<,$(@D),1,,M5,fast)
	@touch $@

hold-count: $(HOLD)/final/vrf_bank/done $(HOLD)/final/vrf_top/done
	set -o pipefail; status=0; { \
	  python3 scripts/hold_buffers.py $(HOLD)/final/vrf_bank vrf_bank --limits scripts/final_checks.toml \
	    --table $(HOLD)/final/vrf_bank.rst --list $(HOLD)/final/vrf_bank.tsv || status=1; echo; \
	  python3 scripts/hold_buffers.py $(HOLD)/final/vrf_top vrf_top --partitions vrf_bank \
	    --table $(HOLD)/final/vrf_top.rst --list $(HOLD)/final/vrf_top.tsv || status=1; \
	} | tee $(HOLD)/final/summary.txt; test $$status -eq 0

hold-diagnosis: $(HOLD)/$(HOLD_DIAG_STAGE)/vrf_bank/done
	python3 scripts/hold_buffers.py $(HOLD)/$(HOLD_DIAG_STAGE)/vrf_bank vrf_bank \
	  --table $(HOLD)/$(HOLD_DIAG_STAGE)/vrf_bank.rst --list $(HOLD)/$(HOLD_DIAG_STAGE)/vrf_bank.tsv \
	  | tee $(HOLD)/$(HOLD_DIAG_STAGE)/summary.txt

.PHONY: hold-count hold-diagnosis

# The bank's counts against limits of zero must fail.
hold-count-bad: $(HOLD)/final/vrf_bank/done
	@mkdir -p $(HOLD)/bad
	@printf '[hold_buffers.vrf_bank]\nall  = 0\nscan = 0\n' > $(HOLD)/bad/limits.toml
	@if python3 scripts/hold_buffers.py $(HOLD)/final/vrf_bank vrf_bank --limits $(HOLD)/bad/limits.toml \
	  > $(HOLD)/bad/count.log 2>&1; then echo "bad input hold count: passed"; exit 1; fi
	@grep -q '^MISS  hold buffers, all' $(HOLD)/bad/count.log \
	  || { echo "bad input hold count: failed for another reason"; cat $(HOLD)/bad/count.log; exit 1; }
	@grep '^MISS' $(HOLD)/bad/count.log
	@echo "bad input hold count: failed as expected"

.PHONY: hold-count-bad

# ----------------------------------------------------------------------------
# Minimum input delay that the top delivers to the banks
# ----------------------------------------------------------------------------
# Flat timing of the final netlists, with the reference registers that the
# flat-timing sessions chose (analysis.mk), at SS and FF. The bank's
# constraints count on HOLD_BANK_MIN_DELAY ps at its broadcast and scan
# inputs, and the target fails if the top delivers less.
HOLD_BANK_MIN_DELAY ?= $(shell sed -n 's/^set_input_delay *{\*}\$$outside -min \([0-9.]*\) *\$$broadcast$$/\1/p' constraints/vrf_bank/func.sdc)

$(HOLD)/budget/budget_%.tsv: $(FLAT_DIR)/flat_func_%.done scripts/hold_budget.tcl
	@mkdir -p $(@D)
	@BUDGET_CORNER=$* BUDGET_LIBS='$(ANALYSIS_LIBS_$*)' BUDGET_SDC=$(FLAT_DIR)/flat_func_$*.sdc BUDGET_OUT=$@.tmp \
	BUDGET_TOP_V=$(ANALYSIS_TOP_V) BUDGET_TOP_SPEF=$(ANALYSIS_TOP_SPEF) \
	BUDGET_BANK_V=$(ANALYSIS_BANK_V) BUDGET_BANK_SPEF=$(ANALYSIS_BANK_SPEF) \
	  sta -no_splash -threads 1 -exit scripts/hold_budget.tcl > $(@D)/$*.log 2>&1 \
	  || { echo "hold budget: sta failed at $*, see $(@D)/$*.log"; exit 1; }
	@mv $@.tmp $@

hold-budget: $(HOLD)/budget/budget_slow.tsv $(HOLD)/budget/budget_fast.tsv
	@test -n "$(HOLD_BANK_MIN_DELAY)" || { echo "hold budget: no minimum broadcast delay in constraints/vrf_bank/func.sdc"; exit 1; }
	set -o pipefail; python3 scripts/hold_budget.py $(HOLD)/budget $(HOLD_BANK_MIN_DELAY) | tee $(HOLD)/budget/summary.txt

.PHONY: hold-budget

# A budget above what the top delivers must fail.
hold-budget-bad: $(HOLD)/budget/budget_slow.tsv $(HOLD)/budget/budget_fast.tsv
	@mkdir -p $(HOLD)/bad
	@if python3 scripts/hold_budget.py $(HOLD)/budget 1000 > $(HOLD)/bad/budget.log 2>&1; then \
	  echo "bad input hold budget: passed"; exit 1; fi
	@grep -q '^MISS  least delivered' $(HOLD)/bad/budget.log \
	  || { echo "bad input hold budget: failed for another reason"; cat $(HOLD)/bad/budget.log; exit 1; }
	@grep '^MISS' $(HOLD)/bad/budget.log
	@echo "bad input hold budget: failed as expected"

.PHONY: hold-budget-bad
