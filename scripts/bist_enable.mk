# ----------------------------------------------------------------------------
# bist_enable.mk  Paths from the BIST enable register
# ----------------------------------------------------------------------------

BIST_ENABLE_DIR     := $(ANALYSIS_OUT)/bist_enable
BIST_ENABLE_EARLY   := $(BUILD)/bist_enable/early
BIST_ENABLE_BAD     := $(BUILD)/bist_enable/bad
BIST_ENABLE_MODES   := func bist
BIST_ENABLE_CORNERS := slow fast

.PHONY: bist-enable bist-enable-early bist-enable-bad

# label, constraints, top netlist, parasitics (or empty), bank views, corner,
# output folder. The session's last line is its verdict.
define bist_enable_session
	@mkdir -p $(7)
	@BIST_LABEL=$(1) BIST_SDC=$(2) BIST_TOP_V=$(3) BIST_SPEF=$(4) BIST_CORNER=$(6) \
	BIST_LIBS="$(ANALYSIS_LIBS_$(6)) $(5)/vrf_bank_$(6).lib" \
	  sta -no_splash -threads 1 -exit scripts/bist_enable.tcl > $(7)/$(1)_$(6).log 2>&1; \
	  status=$$?; tail -1 $(7)/$(1)_$(6).log; exit $$status
endef

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------
# Every mode at the core period, from the project's constraints and from the
# hand-off constraints of each corner, on the routed top and the bank views.
# Flat timing reads the same constraints as the first.
bist-enable:
	@rm -rf $(BIST_ENABLE_DIR)
	@status=0; \
	for mode in $(BIST_ENABLE_MODES); do for corner in $(BIST_ENABLE_CORNERS); do \
	  $(MAKE) --no-print-directory bist-enable-session BIST_ENABLE_ARGS="$$mode constraints/vrf_top/$$mode.sdc $$corner" || status=1; \
	  $(MAKE) --no-print-directory bist-enable-session \
	    BIST_ENABLE_ARGS="handoff_$$mode $(BUILD)/handoff/vrf_top/vrf_top_$${mode}_$$corner.sdc $$corner" || status=1; \
	done; done; \
	test $$status -eq 0

.PHONY: bist-enable-session
bist-enable-session:
	$(call bist_enable_session,$(word 1,$(BIST_ENABLE_ARGS)),$(word 2,$(BIST_ENABLE_ARGS)),$(ANALYSIS_TOP_V),$(ANALYSIS_TOP_SPEF),$(ANALYSIS_VIEWS),$(word 3,$(BIST_ENABLE_ARGS)),$(BIST_ENABLE_DIR))

# ----------------------------------------------------------------------------
# Synthesized top
# ----------------------------------------------------------------------------
# The same check on the synthesized top with ideal clocks, for CI, against
# the bank views that the top was synthesized with.
bist-enable-early: top-synth
	@rm -rf $(BIST_ENABLE_EARLY)
	@status=0; \
	for mode in $(BIST_ENABLE_MODES); do for corner in $(BIST_ENABLE_CORNERS); do \
	  $(MAKE) --no-print-directory bist-enable-early-session BIST_ENABLE_ARGS="$$mode constraints/vrf_top/$$mode.sdc $$corner" || status=1; \
	done; done; \
	test $$status -eq 0

.PHONY: bist-enable-early-session
bist-enable-early-session:
	$(call bist_enable_session,$(word 1,$(BIST_ENABLE_ARGS)),$(word 2,$(BIST_ENABLE_ARGS)),$(TOP_RESULTS)/1_synth.v,,$(BANK_ABSTRACT),$(word 3,$(BIST_ENABLE_ARGS)),$(BIST_ENABLE_EARLY))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# Release 1.1 held the register by case analysis in both modes at speed
# (high in func, low in bist on its inverted output), so the check must find
# its endpoints untimed in each.
bist-enable-bad: top-synth
	@rm -rf $(BIST_ENABLE_BAD) && mkdir -p $(BIST_ENABLE_BAD)
	@{ cat constraints/vrf_top/func.sdc; echo 'set_case_analysis 1 [get_pins u_bist.bc_bist_en*/QN]'; } \
	  > $(BIST_ENABLE_BAD)/func_held.sdc
	@{ cat constraints/vrf_top/bist.sdc; echo 'set_case_analysis 0 [get_pins u_bist.bc_bist_en*/QN]'; } \
	  > $(BIST_ENABLE_BAD)/bist_held.sdc
	@for mode in func bist; do for corner in $(BIST_ENABLE_CORNERS); do \
	  if $(MAKE) --no-print-directory bist-enable-bad-session \
	    BIST_ENABLE_ARGS="$${mode}_held $(BIST_ENABLE_BAD)/$${mode}_held.sdc $$corner" > /dev/null 2>&1; then \
	    echo "bad input bist enable $$mode $$corner: passed"; exit 1; fi; \
	  log=$(BIST_ENABLE_BAD)/$${mode}_held_$$corner.log; \
	  grep -q 'endpoint edges untimed$$' $$log && grep -q '^BIST ENABLE .*: 0 of [0-9]* endpoints timed' $$log \
	    || { echo "bad input bist enable $$mode $$corner: failed for another reason"; tail -3 $$log; exit 1; }; \
	  tail -1 $$log; \
	done; done
	@echo "bad input bist enable: failed as expected"

.PHONY: bist-enable-bad-session
bist-enable-bad-session:
	$(call bist_enable_session,$(word 1,$(BIST_ENABLE_ARGS)),$(word 2,$(BIST_ENABLE_ARGS)),$(TOP_RESULTS)/1_synth.v,,$(BANK_ABSTRACT),$(word 3,$(BIST_ENABLE_ARGS)),$(BIST_ENABLE_BAD))
