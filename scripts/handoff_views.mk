# ----------------------------------------------------------------------------
# handoff_views.mk  Late and early timing views of the hand-off folder
# ----------------------------------------------------------------------------
# Each level is timed as its views are written (view_arcs.tcl) and its final
# netlist's leakage taken at each corner (view_leakage.tcl), and
# view_complete.py writes the late view with footprint, supplies and leakage
# and the early view fitted to the earliest arrivals at the SDC's 4 fF load.
# The top's sessions read the bank's completed late views. Each session takes
# one thread: run make -j6.

HANDOFF_VIEW_LOAD := 4

.PHONY: bank-handoff-views top-handoff-views

define handoff_view_rules
$(1)_VIEW_WORK := $(BUILD)/vrf_$(2)/handoff_views

$$($(1)_VIEW_WORK)/vrf_$(2).sdc: constraints/vrf_$(2)/func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$$($(1)_VIEW_WORK)/vrf_$(2)_%.tsv: $$($(1)_VIEW_WORK)/vrf_$(2).sdc scripts/view_arcs.tcl \
    $$($(1)_HANDOFF)/vrf_$(2).v $$($(1)_HANDOFF)/vrf_$(2).spef $(if $(filter top,$(2)),$$(BANK_HANDOFF)/vrf_bank_%.lib)
	@echo "sta: clock-to-output arrivals of vrf_$(2), $$*"
	@ARCS_LIBS='$$(ANALYSIS_LIBS_$$*)' ARCS_DESIGN=vrf_$(2) ARCS_SDC=$$< ARCS_OUT=$$@.tmp \
	ARCS_V=$$($(1)_HANDOFF)/vrf_$(2).v ARCS_SPEF=$$($(1)_HANDOFF)/vrf_$(2).spef \
	ARCS_VIEWS=$(if $(filter top,$(2)),$$(BANK_HANDOFF)/vrf_bank_$$*.lib) \
	  sta -no_splash -threads 1 -exit scripts/view_arcs.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { tail -3 $$(@:.tsv=.log); exit 1; }
	@grep -q '^VIEW ARCS: ' $$(@:.tsv=.log) || { tail -3 $$(@:.tsv=.log); exit 1; }
	@mv $$@.tmp $$@

$$($(1)_VIEW_WORK)/vrf_$(2)_%.leakage: flow/common/view_leakage.tcl $$($(1)_HANDOFF)/vrf_$(2).v \
    $(if $(filter top,$(2)),$$(BANK_HANDOFF)/vrf_bank_%.lib)
	@mkdir -p $$(@D)
	@echo "sta: leakage of vrf_$(2), $$*"
	@LEAKAGE_LIBS='$$(ANALYSIS_LIBS_$$*)' LEAKAGE_DESIGN=vrf_$(2) LEAKAGE_OUT=$$@.tmp \
	LEAKAGE_V=$$($(1)_HANDOFF)/vrf_$(2).v LEAKAGE_VIEWS=$(if $(filter top,$(2)),$$(BANK_HANDOFF)/vrf_bank_$$*.lib) \
	  sta -no_splash -threads 1 -exit flow/common/view_leakage.tcl > $$(@:.leakage=_leakage.log) 2>&1 \
	  || { tail -3 $$(@:.leakage=_leakage.log); exit 1; }
	@grep -q '^VIEW LEAKAGE: ' $$(@:.leakage=_leakage.log) || { tail -3 $$(@:.leakage=_leakage.log); exit 1; }
	@mv $$@.tmp $$@

# The early view is written beside the late one, by the same rule.
$$($(1)_HANDOFF)/vrf_$(2)_%.lib: $$($(1)_VIEW_WORK)/vrf_$(2)_%.tsv $$($(1)_VIEW_WORK)/vrf_$(2)_%.leakage \
    flow/common/view_complete.py $$($(1)_BUILD)/abstract/vrf_$(2)_%.lib $$($(1)_HANDOFF)/vrf_$(2).lef
	python3 flow/common/view_complete.py --view $$($(1)_BUILD)/abstract/vrf_$(2)_$$*.lib \
	  --arrivals $$($(1)_VIEW_WORK)/vrf_$(2)_$$*.tsv --leakage $$($(1)_VIEW_WORK)/vrf_$(2)_$$*.leakage \
	  --lef $$($(1)_HANDOFF)/vrf_$(2).lef --kit $$(firstword $$(ANALYSIS_LIBS_$$*)) --load $(HANDOFF_VIEW_LOAD) \
	  --late $$@.tmp --early $$($(1)_HANDOFF)/vrf_$(2)_$$*_early.lib.tmp
	@mv $$($(1)_HANDOFF)/vrf_$(2)_$$*_early.lib.tmp $$($(1)_HANDOFF)/vrf_$(2)_$$*_early.lib
	@mv $$@.tmp $$@
endef
$(eval $(call handoff_view_rules,BANK,bank))
$(eval $(call handoff_view_rules,TOP,top))

.SECONDARY: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEW_WORK)/vrf_bank_$(corner).tsv $(BANK_VIEW_WORK)/vrf_bank_$(corner).leakage) \
  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_WORK)/vrf_top_$(corner).tsv $(TOP_VIEW_WORK)/vrf_top_$(corner).leakage)

bank-handoff-views: $(foreach corner,$(BANK_CORNERS),$(BANK_HANDOFF)/vrf_bank_$(corner).lib)

top-handoff-views: $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/vrf_top_$(corner).lib)
