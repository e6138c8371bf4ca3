# ----------------------------------------------------------------------------
# handoff.mk  Hand-off folder for chip integration
# ----------------------------------------------------------------------------

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_STAMPS ?= $(BUILD)
HANDOFF_FILES  := scripts/handoff_files.tsv
HANDOFF_BAD    := $(BUILD)/handoff-bad

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

HANDOFF_POWER := $(foreach load,$(POWER_LOADS),$(POWER_BUILD)/$(load)/levels.tsv)
HANDOFF_IR    := $(POWER_BUILD)/ir/top.tsv $(POWER_BUILD)/ir/bank.tsv $(POWER_BUILD)/ir/ir_top_drop.png

# An activity file is made by its netlist run when it is missing or older
# than the models. It is kept, because make would delete it as an
# intermediate of the power rules.
$(NETSIM_SAIF)/%.saif: $(NETSIM_BENCH_BINARY) $(NETSIM_SAIF_BINARY) tb/netlist/saif_pins.py
	$(MAKE) --no-print-directory netsim-saif-$*

.PRECIOUS: $(NETSIM_SAIF)/%.saif

HANDOFF_SOURCES := \
  reports/power_workload.rpt=$(POWER_BUILD)/workload/power.rpt \
  reports/power_third.rpt=$(POWER_BUILD)/third/power.rpt \
  reports/power_idle.rpt=$(POWER_BUILD)/idle/power.rpt \
  reports/power.rpt=$(POWER_BUILD)/power.rpt \
  reports/ir.rpt=$(POWER_BUILD)/ir.rpt \
  reports/ir_top_drop.png=$(POWER_BUILD)/ir/ir_top_drop.png \
  reports/bist.log=$(NETSIM_BIST_LOG)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# The extraction rules are the flow's own for each level.
HANDOFF_RCX = rcx_bank=$$($(BANK_ORFS) print-RCX_RULES | sed -n 's/^RCX_RULES: //p'); \
  rcx_top=$$($(TOP_ORFS) print-RCX_RULES | sed -n 's/^RCX_RULES: //p')

HANDOFF_MANIFEST = python3 scripts/handoff.py --files $(HANDOFF_FILES) --stamps $(HANDOFF_STAMPS) \
  --verdict 'reports/power.rpt=^POWER (PASS|FAIL)$$' --verdict 'reports/ir.rpt=^IR (PASS|FAIL)$$' \
  --verdict 'reports/bist.log=^BIST (PASS|FAIL)' --merged vrf_top/vrf_top.gds=vrf_bank \
  --rcx-rules vrf_bank=$$rcx_bank --rcx-rules vrf_top=$$rcx_top

# The power and IR summaries are written on every call and kept whatever
# their verdicts, which power-ir judges. A summary that stops writes no
# report, and the manifest step then names the missing file. The BIST log
# must show the good SRAMs passing and the stuck cell failing.
handoff: $(HANDOFF_POWER) $(HANDOFF_IR) netsim-bist-log
	@rm -rf $(HANDOFF)/reports $(HANDOFF)/MANIFEST $(POWER_BUILD)/power.rpt $(POWER_BUILD)/ir.rpt
	-$(POWER_SUMMARY)
	-$(IR_BUDGET)
	@$(HANDOFF_RCX); \
	$(HANDOFF_MANIFEST) --folder $(HANDOFF) $(addprefix --source ,$(HANDOFF_SOURCES))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# In hard-linked copies of the folder, one file is emptied and another
# removed, each replaced rather than written through. The manifest step must
# stop on each and name the file.
define handoff_refused
	@$(HANDOFF_RCX); \
	if output=$$($(HANDOFF_MANIFEST) --folder $(2) 2>&1); then \
	  echo "$$output" | tail -3; echo "handoff-bad, $(1): the manifest step passed"; exit 1; \
	fi; \
	echo "$$output" | grep -qF -- "$(3)" \
	  || { echo "$$output" | tail -5; echo "handoff-bad, $(1): failed without \"$(3)\""; exit 1; }; \
	echo "handoff-bad, $(1): refused ($(3))"
endef

handoff-bad: handoff
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cp -al $(HANDOFF) $(HANDOFF_BAD)/empty && rm -f $(HANDOFF_BAD)/empty/MANIFEST
	@rm $(HANDOFF_BAD)/empty/vrf_bank/vrf_bank.lef && : > $(HANDOFF_BAD)/empty/vrf_bank/vrf_bank.lef
	@cp -al $(HANDOFF) $(HANDOFF_BAD)/missing && rm -f $(HANDOFF_BAD)/missing/MANIFEST
	@rm $(HANDOFF_BAD)/missing/reports/bist.log
	$(call handoff_refused,empty bank LEF,$(HANDOFF_BAD)/empty,vrf_bank/vrf_bank.lef is empty)
	$(call handoff_refused,no BIST log,$(HANDOFF_BAD)/missing,reports/bist.log is missing)
	@test ! -e $(HANDOFF_BAD)/empty/MANIFEST && test ! -e $(HANDOFF_BAD)/missing/MANIFEST \
	  || { echo "handoff-bad: a failed manifest step left a MANIFEST"; exit 1; }
	@echo "handoff-bad: the empty and the missing file each stopped the manifest step"

.PHONY: handoff handoff-bad
