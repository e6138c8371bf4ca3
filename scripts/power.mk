# ----------------------------------------------------------------------------
# power.mk  Power of the three loads and static IR drop
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
POWER_BUILD ?= $(BUILD)/power

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

POWER_TOP_NETLIST  ?= $(BUILD)/handoff/vrf_top/vrf_top.v
POWER_TOP_SPEF     ?= $(BUILD)/handoff/vrf_top/vrf_top.spef
POWER_BANK_NETLIST ?= $(BUILD)/handoff/vrf_bank/vrf_bank.v
POWER_BANK_SPEF    ?= $(BUILD)/handoff/vrf_bank/vrf_bank.spef
POWER_BANK_LIB     ?= $(BUILD)/vrf_bank/abstract/vrf_bank_typical.lib
POWER_TOP_DB       ?= $(BUILD)/vrf_top/results/6_final.odb
POWER_BANK_DB      ?= $(BUILD)/vrf_bank/results/6_final.odb
POWER_TOP_SDC      ?= constraints/vrf_top/func.sdc
POWER_BANK_SDC     ?= constraints/vrf_bank/func.sdc
POWER_SOURCES_TOML ?= signoff/vrf_top.toml

# Netlist simulation of each run, over its 2,000-cycle measurement window
POWER_SAIF_DIR  ?= $(BUILD)/netsim/saif
POWER_SCOPE     ?= vrf_tb/dut
POWER_WINDOW_NS ?= 2222

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

POWER_MIN_ANNOTATED := 95
POWER_IDLE_MAX_PCT  := 15
POWER_THIRD_MAX_PCT := 45
IR_TOTAL_MAX_PCT    := 3
IR_LOAD_FACTOR      := 1.25
POWER_SUPPLY_V      := 0.70

# A feed point collects the grid nodes in a square of this side, one M9
# strap wide, so that it stays a point on one strap.
IR_SOURCE_UM := 1.6
IR_LAYER     := M9

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Typical Liberty files are the bank flow's own list.
POWER_LIBS_CMD = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/vrf_bank/config.mk WORK_HOME=$(CURDIR)/$(POWER_BUILD)/orfs \
  print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p'

POWER_ENV = FLOW_HOME=$(FLOW_HOME) \
  POWER_LIBS="$$libs" \
  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) \
  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_BANK_SPEF=$(POWER_BANK_SPEF) \
  POWER_SDC=$(POWER_TOP_SDC) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_WINDOW_NS=$(POWER_WINDOW_NS) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  POWER_MACRO_LIMITS=signoff/vrf_bank.limits.toml \
  POWER_SUPPLY_V=$(POWER_SUPPLY_V) IR_LOAD_FACTOR=$(IR_LOAD_FACTOR)

POWER_LIBS_SET = libs="$$($(POWER_LIBS_CMD))"; test -n "$$libs" || { echo "power: no typical Liberty list"; exit 1; }

POWER_SCRIPTS := scripts/power/power.tcl scripts/power/activity.tcl
IR_SCRIPTS    := scripts/power/ir_top.tcl scripts/power/ir_bank.tcl scripts/power/activity.tcl

# ----------------------------------------------------------------------------
# Power of each load
# ----------------------------------------------------------------------------

POWER_LOADS := workload third idle
POWER_BENCH := $(firstword $(subst /, ,$(POWER_SCOPE)))

# Third and idle report their share of the full load against their limits,
# so they follow the full load.
POWER_LIMIT_third := $(POWER_THIRD_MAX_PCT)
POWER_LIMIT_idle  := $(POWER_IDLE_MAX_PCT)

$(POWER_BUILD)/third/levels.tsv $(POWER_BUILD)/idle/levels.tsv: $(POWER_BUILD)/workload/levels.tsv

$(POWER_BUILD)/saif/%.saif: $(POWER_SAIF_DIR)/%.saif scripts/power/saif_scope.py
	@mkdir -p $(@D)
	python3 scripts/power/saif_scope.py $< $(POWER_BENCH) $@ || { rm -f $@; exit 1; }

.PRECIOUS: $(POWER_BUILD)/saif/%.saif

$(POWER_BUILD)/%/levels.tsv: $(POWER_BUILD)/saif/%.saif $(POWER_TOP_NETLIST) $(POWER_BANK_NETLIST) \
    $(POWER_TOP_SPEF) $(POWER_BANK_SPEF) $(POWER_TOP_SDC) $(POWER_SCRIPTS)
	@rm -f $@
	@mkdir -p $(@D)
	@$(POWER_LIBS_SET); \
	$(POWER_ENV) POWER_LOAD=$* POWER_OUT=$(@D) POWER_SAIF=$< POWER_LIMIT_PCT=$(POWER_LIMIT_$*) \
	  POWER_FULL_LEVELS=$(if $(POWER_LIMIT_$*),$(POWER_BUILD)/workload/levels.tsv) \
	  /usr/bin/time -f 'runtime %e s, %M kB' -o $(@D)/runtime.txt \
	  sta -threads 1 -no_init -exit scripts/power/power.tcl > $(@D)/power.log 2>&1 \
	  || { grep -E '^Error|Error:' $(@D)/power.log | tail -5; echo "power $*: FAIL, see $(@D)/power.log"; exit 1; }
	@grep '^power ' $(@D)/power.log; cat $(@D)/runtime.txt

$(foreach load,$(POWER_LOADS),$(eval power-$(load): $(POWER_BUILD)/$(load)/levels.tsv))

# The ratios are judged on every call, so that a failed summary never stands
# as an up-to-date report.
POWER_SUMMARY = tclsh scripts/power/summary.tcl $(POWER_BUILD) $(POWER_IDLE_MAX_PCT) $(POWER_THIRD_MAX_PCT) \
  $(POWER_BUILD)/power.rpt

power: $(foreach load,$(POWER_LOADS),$(POWER_BUILD)/$(load)/levels.tsv)
	$(POWER_SUMMARY)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

$(POWER_BUILD)/ir/sources_VDD.csv: $(POWER_SOURCES_TOML) scripts/power/sources.py
	python3 scripts/power/sources.py $(POWER_SOURCES_TOML) $(@D) \
	  --layer $(IR_LAYER) --size $(IR_SOURCE_UM) --supply $(POWER_SUPPLY_V)

$(POWER_BUILD)/ir/top.tsv: $(POWER_BUILD)/ir/sources_VDD.csv $(POWER_BUILD)/workload/levels.tsv \
    $(POWER_TOP_DB) $(POWER_TOP_SPEF) $(POWER_BANK_LIB) $(POWER_BUILD)/saif/workload.saif $(IR_SCRIPTS)
	@rm -f $@
	@$(POWER_LIBS_SET); \
	$(POWER_ENV) IR_OUT=$(@D) IR_DB=$(POWER_TOP_DB) IR_BANK_LIB=$(POWER_BANK_LIB) \
	  IR_SAIF=$(POWER_BUILD)/saif/workload.saif IR_LEVELS=$(POWER_BUILD)/workload/levels.tsv IR_SOURCES=$(@D) IR_LAYER=$(IR_LAYER) \
	  /usr/bin/time -f 'runtime %e s, %M kB' -o $(@D)/top_runtime.txt \
	  openroad -threads 1 -no_init -exit scripts/power/ir_top.tcl > $(@D)/top.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/top.log | tail -5; echo "ir top: FAIL, see $(@D)/top.log"; exit 1; }
	@grep '^ir top' $(@D)/top.log; cat $(@D)/top_runtime.txt

$(POWER_BUILD)/ir/bank.tsv: $(POWER_BUILD)/workload/levels.tsv $(POWER_BANK_DB) $(POWER_BANK_SPEF) \
    $(POWER_BANK_SDC) $(POWER_BUILD)/saif/workload.saif $(IR_SCRIPTS)
	@rm -f $@
	@mkdir -p $(@D)
	@$(POWER_LIBS_SET); \
	$(POWER_ENV) IR_OUT=$(@D) IR_DB=$(POWER_BANK_DB) IR_SDC=$(POWER_BANK_SDC) \
	  IR_SAIF=$(POWER_BUILD)/saif/workload.saif IR_LEVELS=$(POWER_BUILD)/workload/levels.tsv \
	  /usr/bin/time -f 'runtime %e s, %M kB' -o $(@D)/bank_runtime.txt \
	  openroad -threads 1 -no_init -exit scripts/power/ir_bank.tcl > $(@D)/bank.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/bank.log | tail -5; echo "ir bank: FAIL, see $(@D)/bank.log"; exit 1; }
	@grep '^ir bank' $(@D)/bank.log; cat $(@D)/bank_runtime.txt

# Picture of the top's drop by rail
$(POWER_BUILD)/ir/ir_top_drop.png: $(POWER_BUILD)/ir/top.tsv scripts/power/ir_map.py
	python3 scripts/power/ir_map.py --vdd $(@D)/top_voltage_VDD.csv --vss $(@D)/top_voltage_VSS.csv \
	  --blocks $(@D)/top_banks.csv --supply $(POWER_SUPPLY_V) --factor $(IR_LOAD_FACTOR) --output $@.new
	mv $@.new $@

ir-top: $(POWER_BUILD)/ir/top.tsv
ir-bank: $(POWER_BUILD)/ir/bank.tsv

IR_BUDGET = tclsh scripts/power/ir_budget.tcl $(POWER_BUILD)/ir/top.tsv $(POWER_BUILD)/ir/bank.tsv \
  signoff/vrf_top.limits.toml signoff/vrf_bank.limits.toml \
  $(IR_TOTAL_MAX_PCT) $(POWER_SUPPLY_V) $(POWER_BUILD)/ir.rpt $(POWER_BUILD)/ir/ir_top_drop.png

ir: $(POWER_BUILD)/ir/top.tsv $(POWER_BUILD)/ir/bank.tsv $(POWER_BUILD)/ir/ir_top_drop.png
	$(IR_BUDGET)

# Both reports, even when the first fails
power-ir:
	@failed=0; \
	$(MAKE) --no-print-directory -f scripts/power.mk power || failed=1; \
	$(MAKE) --no-print-directory -f scripts/power.mk ir || failed=1; \
	exit $$failed

.PHONY: power ir ir-top ir-bank power-ir $(foreach load,$(POWER_LOADS),power-$(load))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each script is run on an input that it must refuse, and passes here only
# when it fails with its own message.

POWER_BAD := $(POWER_BUILD)/bad

define power_refusal
	@if output=$$($(2) 2>&1); then \
	  echo "$$output" | tail -3; echo "bad input, $(1): the script passed"; exit 1; \
	fi; \
	echo "$$output" | grep -q -- "$(3)" \
	  || { echo "$$output" | tail -5; echo "bad input, $(1): failed without \"$(3)\""; exit 1; }; \
	echo "bad input, $(1): refused ($(3))"
endef

# Levels of one load, with the given standard-cell total in watts
power_levels = mkdir -p $(1) && { \
  printf 'vrf_top\t0\t0\t0\t0.002\t0\t0\n'; \
  for bank in 0 1 2 3 4 5 6 7; do printf 'u_bank%s\t0\t0\t0\t%s\t2\t4.0\n' $$bank $(3); done; \
  printf 'cells\t0\t0\t0\t%s\t16\t32.0\n' $(2); \
  printf 'annotated_pct\t99.0\nwindow_ns\t2222.0\n'; } > $(1)/levels.tsv

power-bad-inputs:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@printf '(SAIFILE\n(SAIFVERSION "2.0")\n(TIMESCALE 1 ps)\n(DURATION 1111000)\n(INSTANCE $(POWER_BENCH)\n)\n)\n' > $(POWER_BAD)/short.saif
	$(call power_refusal,saif_scope.py on a file without the bench,\
	  python3 scripts/power/saif_scope.py $(POWER_BAD)/short.saif other $(POWER_BAD)/other.saif,0 top-level scopes)
	$(call power_refusal,power.tcl on a half window,\
	  $(MAKE) --no-print-directory -f scripts/power.mk POWER_BUILD=$(POWER_BAD)/window \
	    POWER_SAIF_DIR=$(POWER_BAD) $(POWER_BAD)/window/short/levels.tsv,activity window 1111.0 ns)
	$(call power_refusal,power.tcl on the wrong scope,\
	  $(MAKE) --no-print-directory -f scripts/power.mk POWER_BUILD=$(POWER_BAD)/scope \
	    POWER_SCOPE=$(patsubst %/,%,$(dir $(POWER_SCOPE))) power-workload,below $(POWER_MIN_ANNOTATED))
	@$(call power_levels,$(POWER_BAD)/summary/workload,0.060,0.0072)
	@$(call power_levels,$(POWER_BAD)/summary/third,0.024,0.0028)
	@$(call power_levels,$(POWER_BAD)/summary/idle,0.012,0.0014)
	$(call power_refusal,summary.tcl on an idle load of 20%,\
	  tclsh scripts/power/summary.tcl $(POWER_BAD)/summary 15 45 $(POWER_BAD)/summary/power.rpt,POWER FAIL)
	@printf '[power]\nsources.VDD = [["M8", 25.0, 25.0]]\nsources.VSS = [["M9", 75.0, 25.0]]\n' > $(POWER_BAD)/sources.toml
	$(call power_refusal,sources.py on an M8 feed point,\
	  python3 scripts/power/sources.py $(POWER_BAD)/sources.toml $(POWER_BAD) --layer M9 --size 1.6 --supply 0.7,is on M8)
	@printf '[power]\nsources.VDD = [["M9", 0.0, 0.0]]\nsources.VSS = [["M9", 0.0, 0.0]]\n' > $(POWER_BAD)/corner.toml
	@python3 scripts/power/sources.py $(POWER_BAD)/corner.toml $(POWER_BAD)/corner --layer M9 --size 1.6 --supply 0.7 > /dev/null
	$(call power_refusal,ir_top.tcl with a feed point off the grid,\
	  $(POWER_LIBS_SET); $(POWER_ENV) IR_OUT=$(POWER_BAD)/corner IR_DB=$(POWER_TOP_DB) IR_BANK_LIB=$(POWER_BANK_LIB) \
	    IR_LEVELS=$(POWER_BAD)/summary/workload/levels.tsv IR_SOURCES=$(POWER_BAD)/corner IR_LAYER=$(IR_LAYER) \
	    openroad -threads 1 -no_init -exit scripts/power/ir_top.tcl,lies on no $(IR_LAYER) wire of VDD)
	@grep -v u_bank $(POWER_BAD)/summary/workload/levels.tsv > $(POWER_BAD)/no_banks.tsv
	$(call power_refusal,ir_bank.tcl with no bank,\
	  IR_LEVELS=$(POWER_BAD)/no_banks.tsv IR_OUT=$(POWER_BAD)/ir POWER_SUPPLY_V=0.7 IR_LOAD_FACTOR=1.25 \
	  openroad -threads 1 -no_init -exit scripts/power/ir_bank.tcl,gives no bank)
	@printf 'VDD\t20.0\t19.0\t3.571\t1.25\nVSS\t5.0\t5.0\t0.893\t1.25\nbanks_mw\t90\ntop_cells_mw\t5\nsram_mw\t32.0\ndatabase\ttop.odb\nfeed_points\t304\t320\nworst_VDD\t10.0\t20.0\tM1\t-\nworst_VSS\t10.0\t20.0\tM1\t-\n' > $(POWER_BAD)/top.tsv
	@printf 'VDD\t1.0\t0.179\t1.25\nVSS\t1.0\t0.179\t1.25\ncell_worst_mv\t1.0\t1.0\ncopy\tu_bank0\ncells_mw\t7\nsram_mw\t4.0\ndatabase\tbank.odb\nworst_VDD\t10.0\t20.0\tM1\t-\nworst_VSS\t10.0\t20.0\tM1\t-\n' > $(POWER_BAD)/bank.tsv
	$(call power_refusal,ir_budget.tcl on a top drop of 3.6%,\
	  tclsh scripts/power/ir_budget.tcl $(POWER_BAD)/top.tsv $(POWER_BAD)/bank.tsv signoff/vrf_top.limits.toml \
	    signoff/vrf_bank.limits.toml $(IR_TOTAL_MAX_PCT) $(POWER_SUPPLY_V) $(POWER_BAD)/ir.rpt,IR FAIL)
	@echo "power-bad-inputs: every script refused its bad input"

.PHONY: power-bad-inputs
