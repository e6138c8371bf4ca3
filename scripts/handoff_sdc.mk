# ----------------------------------------------------------------------------
# handoff_sdc.mk  Constraints of the hand-off folder
# ----------------------------------------------------------------------------

HANDOFF_SDC_DIR     := $(BUILD)/handoff_sdc
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_TIMED   := slow fast
HANDOFF_SDC_MARGIN  := 0.5

.PHONY: bank-handoff-sdc top-handoff-sdc handoff-sdc-check handoff-sdc-bad

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The kit's files of each corner, read once per make run, with the clock gate
# arcs mended as sign-off reads them (handoff_sdc_liberty.py).
HANDOFF_SDC_KIT_slow    = $(eval HANDOFF_SDC_KIT_slow := $(ANALYSIS_LIBS_slow))$(HANDOFF_SDC_KIT_slow)
HANDOFF_SDC_KIT_typical = $(eval HANDOFF_SDC_KIT_typical := $(ANALYSIS_LIBS_typical))$(HANDOFF_SDC_KIT_typical)
HANDOFF_SDC_KIT_fast    = $(eval HANDOFF_SDC_KIT_fast := $(ANALYSIS_LIBS_fast))$(HANDOFF_SDC_KIT_fast)

$(HANDOFF_SDC_DIR)/liberty/%.txt: scripts/handoff_sdc_liberty.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc_liberty.py $(HANDOFF_SDC_DIR)/liberty/$* $(HANDOFF_SDC_KIT_$*) > $@.tmp
	@mv $@.tmp $@

HANDOFF_SDC_LIBS = $$$$(cat $(HANDOFF_SDC_DIR)/liberty/$(1).txt)

# ----------------------------------------------------------------------------
# Generated constraints
# ----------------------------------------------------------------------------
# One openroad session for each level, mode and corner. Each takes one
# thread: run make -j6.
define handoff_sdc_rule
$(BUILD)/handoff/vrf_$(1)/vrf_$(1)_$(2)_$(3).sdc: constraints/vrf_$(1)/$(2).sdc scripts/handoff_sdc.tcl \
    $(HANDOFF_SDC_DIR)/liberty/$(3).txt $(BUILD)/vrf_$(1)/results/6_final.odb $(BUILD)/vrf_$(1)/results/6_final.spef \
    $(if $(filter top,$(1)),$(BUILD)/vrf_bank/abstract/vrf_bank_$(3).lib)
	@mkdir -p $(HANDOFF_SDC_DIR)/logs $$(@D)
	@echo "openroad: hand-off constraints vrf_$(1) $(2) $(3)"
	@SDC_LIBS="$(call HANDOFF_SDC_LIBS,$(3)) $(if $(filter top,$(1)),$(BUILD)/vrf_bank/abstract/vrf_bank_$(3).lib)" \
	SDC_DB=$(BUILD)/vrf_$(1)/results/6_final.odb SDC_SPEF=$(BUILD)/vrf_$(1)/results/6_final.spef \
	SDC_SOURCE=constraints/vrf_$(1)/$(2).sdc SDC_OUT=$$@ SDC_CORNER=$(3) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_DIR)/logs/vrf_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -3 $(HANDOFF_SDC_DIR)/logs/vrf_$(1)_$(2)_$(3).log; exit 1; }
	@grep -q '^HANDOFF SDC: wrote ' $(HANDOFF_SDC_DIR)/logs/vrf_$(1)_$(2)_$(3).log \
	  || { tail -3 $(HANDOFF_SDC_DIR)/logs/vrf_$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach level,bank top,$(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDC_bank = $(foreach mode,$(BANK_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(BANK_HANDOFF)/vrf_bank_$(mode)_$(corner).sdc))
HANDOFF_SDC_top  = $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(TOP_HANDOFF)/vrf_top_$(mode)_$(corner).sdc))

# The chosen registers of every corner are listed in the log folder.
bank-handoff-sdc: $(HANDOFF_SDC_bank)
	@rm -f $(foreach mode,$(BANK_MODES),$(BANK_HANDOFF)/vrf_bank_$(mode).sdc)
	@grep -h '^HANDOFF SDC: [a-z]* [a-z]* ' $(HANDOFF_SDC_DIR)/logs/vrf_bank_*.log | sort | uniq -c

top-handoff-sdc: $(HANDOFF_SDC_top)
	@rm -f $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/vrf_top_$(mode).sdc)
	@grep -h '^HANDOFF SDC: [a-z]* [a-z]* ' $(HANDOFF_SDC_DIR)/logs/vrf_top_*.log | sort | uniq -c

# ----------------------------------------------------------------------------
# Comparison with the project's constraints
# ----------------------------------------------------------------------------
# Each level, mode and corner is timed twice, in openroad on the final
# database with constraints/ and in sta on the hand-off netlist with the
# hand-off constraints. A session records its exit code, and the summary
# judges every pair. Each session takes one thread: run make -j6.
HANDOFF_SDC_CHECK := $(HANDOFF_SDC_DIR)/check

# Arguments: level, mode, corner, role, out, hand-off SDC
define handoff_sdc_session
	TIME_ROLE=$(4) TIME_DESIGN=vrf_$(1) TIME_OUT=$(5) \
	TIME_LIBS=$(HANDOFF_SDC_DIR)/liberty/$(3).txt \
	TIME_VIEWS=$(if $(filter top,$(1)),$(BUILD)/vrf_bank/abstract/vrf_bank_$(3).lib) \
	$(if $(filter source,$(4)), \
	  TIME_DB=$(BUILD)/vrf_$(1)/results/6_final.odb TIME_SPEF=$(BUILD)/vrf_$(1)/results/6_final.spef \
	  TIME_SDC=constraints/vrf_$(1)/$(2).sdc openroad -no_splash -no_init -threads 1 -exit scripts/handoff_sdc_time.tcl, \
	  TIME_NETLIST=$(dir $(6))vrf_$(1).v TIME_SPEF=$(dir $(6))vrf_$(1).spef \
	  TIME_SDC=$(6) sta -no_splash -threads 1 -exit scripts/handoff_sdc_time.tcl)
endef

define handoff_sdc_check_rule
$(HANDOFF_SDC_CHECK)/vrf_$(1)_$(2)_$(3).$(4).done: scripts/handoff_sdc_time.tcl $(HANDOFF_SDC_DIR)/liberty/$(3).txt \
    $(if $(filter source,$(4)),constraints/vrf_$(1)/$(2).sdc $(BUILD)/vrf_$(1)/results/6_final.odb, \
      $(BUILD)/handoff/vrf_$(1)/vrf_$(1)_$(2)_$(3).sdc)
	@mkdir -p $(HANDOFF_SDC_CHECK)
	@rm -f $(HANDOFF_SDC_CHECK)/vrf_$(1)_$(2)_$(3).$(4).tsv
	@echo "$(if $(filter source,$(4)),openroad,sta): vrf_$(1) $(2) $(3) with the $(4) constraints"
	@$(call handoff_sdc_session,$(1),$(2),$(3),$(4),$(HANDOFF_SDC_CHECK)/vrf_$(1)_$(2)_$(3).$(4).tsv,$(BUILD)/handoff/vrf_$(1)/vrf_$(1)_$(2)_$(3).sdc) \
	  > $(HANDOFF_SDC_CHECK)/vrf_$(1)_$(2)_$(3).$(4).log 2>&1; echo $$$$? > $$@
endef
$(foreach level,bank top,$(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_SDC_TIMED),$(foreach role,source handoff, \
  $(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner),$(role)))))))

HANDOFF_SDC_RUNS := $(foreach level,bank top,$(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_SDC_TIMED), \
  vrf_$(level)_$(mode)_$(corner))))

# A session that ended with an error leaves its TSV missing, which the
# summary reports; its log's last lines are shown here.
handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_CHECK)/$(run).source.done $(HANDOFF_SDC_CHECK)/$(run).handoff.done)
	@for done in $^; do \
	  test "$$(cat $$done)" = 0 || { echo "$${done%.done}.log:"; tail -3 $${done%.done}.log; }; \
	done
	set -o pipefail; python3 scripts/handoff_sdc_check.py --folder $(HANDOFF_SDC_CHECK) --margin $(HANDOFF_SDC_MARGIN) \
	  --runs $(HANDOFF_SDC_RUNS) | tee $(HANDOFF_SDC_CHECK)/summary.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Two copies of the bank's hand-off folder, each with one bad constraints
# file: the project's own, which still sources /opt/signoff/sdc.tcl, and the
# hand-off's with the bc_wake budget moved by 1 ps. The comparison must
# refuse each against the good session of the project's constraints.
HANDOFF_SDC_BAD      := $(HANDOFF_SDC_DIR)/bad
HANDOFF_SDC_BAD_RUN  := vrf_bank_func_slow
HANDOFF_SDC_BAD_GOOD := $(HANDOFF_SDC_CHECK)/$(HANDOFF_SDC_BAD_RUN).source.done

define handoff_sdc_refused
	@mkdir -p $(HANDOFF_SDC_BAD)/$(1)
	@ln -f $(BANK_HANDOFF)/vrf_bank.v $(BANK_HANDOFF)/vrf_bank.spef $(HANDOFF_SDC_BAD)/$(1)/
	@cp $(HANDOFF_SDC_CHECK)/$(HANDOFF_SDC_BAD_RUN).source.tsv $(HANDOFF_SDC_BAD)/$(1)/$(HANDOFF_SDC_BAD_RUN).source.tsv
	@$(call handoff_sdc_session,bank,func,slow,handoff,$(HANDOFF_SDC_BAD)/$(1)/$(HANDOFF_SDC_BAD_RUN).handoff.tsv,$(HANDOFF_SDC_BAD)/$(1)/vrf_bank_func_slow.sdc) \
	  > $(HANDOFF_SDC_BAD)/$(1)/session.log 2>&1; \
	python3 scripts/handoff_sdc_check.py --folder $(HANDOFF_SDC_BAD)/$(1) --margin $(HANDOFF_SDC_MARGIN) \
	  --runs $(HANDOFF_SDC_BAD_RUN) > $(HANDOFF_SDC_BAD)/$(1)/summary.txt 2>&1 \
	  && { cat $(HANDOFF_SDC_BAD)/$(1)/summary.txt; echo "handoff-sdc-bad, $(1): the check passed"; exit 1; }; \
	for pattern in $(2); do \
	  cat $(HANDOFF_SDC_BAD)/$(1)/session.log $(HANDOFF_SDC_BAD)/$(1)/summary.txt | grep -qF -- "$$pattern" \
	    || { tail -5 $(HANDOFF_SDC_BAD)/$(1)/session.log $(HANDOFF_SDC_BAD)/$(1)/summary.txt; \
	         echo "handoff-sdc-bad, $(1): failed without \"$$pattern\""; exit 1; }; \
	done; \
	grep -h -e '^FAULT' -e 'MISS' -e 'HANDOFF SDC CHECK FAIL' $(HANDOFF_SDC_BAD)/$(1)/session.log $(HANDOFF_SDC_BAD)/$(1)/summary.txt; \
	echo "handoff-sdc-bad, $(1): refused"
endef

handoff-sdc-bad: $(HANDOFF_SDC_BAD_GOOD) $(BANK_HANDOFF)/vrf_bank_func_slow.sdc
	@test "$$(cat $(HANDOFF_SDC_BAD_GOOD))" = 0 || { echo "handoff-sdc-bad: the good session failed"; exit 1; }
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/sourced $(HANDOFF_SDC_BAD)/changed
	cp constraints/vrf_bank/func.sdc $(HANDOFF_SDC_BAD)/sourced/vrf_bank_func_slow.sdc
	sed 's/-max 550 \[get_ports bc_wake\]/-max 551 [get_ports bc_wake]/' $(BANK_HANDOFF)/vrf_bank_func_slow.sdc \
	  > $(HANDOFF_SDC_BAD)/changed/vrf_bank_func_slow.sdc
	grep -q -- '-max 551 \[get_ports bc_wake\]' $(HANDOFF_SDC_BAD)/changed/vrf_bank_func_slow.sdc
	$(call handoff_sdc_refused,sourced,"names the sign-off's 'at_mean_arrival'" "source of /opt/signoff/sdc.tcl refused" "HANDOFF SDC CHECK FAIL")
	$(call handoff_sdc_refused,changed,"port bc_wake input max" "HANDOFF SDC CHECK FAIL")
	@echo "handoff-sdc-bad: the sourced and the changed constraints were each refused"
