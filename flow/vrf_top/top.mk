# ----------------------------------------------------------------------------
# top.mk  Top level flow targets
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
TOP_CORES     ?= 11
TOP_BUILD     := $(BUILD)/vrf_top
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_RESULTS   := $(TOP_BUILD)/results
TOP_CONFIG    := flow/vrf_top/config.mk
TOP_EARLY_OUT ?= $(BUILD)/signoff/vrf_top.early
STAGE         ?= flow/common/stage.sh
TOP_MODES     := func shift bist

# The platform's dont-use list is repeated here, because the command line
# replaces it. DFFHQx4 is added since it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The bank views come from bank-abstract unless BANK_ABSTRACT names others.
BANK_ABSTRACT  ?= $(CURDIR)/$(BUILD)/vrf_bank/abstract
TOP_BANK_VIEWS := $(if $(filter $(CURDIR)/$(BUILD)/vrf_bank/abstract,$(BANK_ABSTRACT)),bank-abstract)
TOP_BANK_FILES  = $(addprefix $(BANK_ABSTRACT)/,vrf_bank.lef vrf_bank_slow.lib vrf_bank_typical.lib vrf_bank_fast.lib)

TOP_RTL = design.json $(shell python3 -c "import json; \
  print(' '.join(f for f in json.load(open('design.json'))['files'] \
  if not f.startswith(('rtl/models/', 'rtl/bank/'))))" 2>/dev/null)

# ORFS runs in a clean make environment, with its results under build/vrf_top.
TOP_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) \
  LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
  BANK_ABSTRACT=$(BANK_ABSTRACT) \
  BANK_CLOCK_LATENCY=$(BANK_CLOCK_LATENCY) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-reports top-ci

# The bank is a black box here, so only its port list matters to synthesis.
top-synth: $(TOP_BANK_VIEWS)
	$(STAGE) $(TOP_STAMPS)/synth '$(TOP_DONT_USE)' \
	  $(TOP_RTL) flow/vrf_top/flow.sdc constraints/vrf_top/func.sdc $(BANK_ABSTRACT)/vrf_bank.lef \
	  $(TOP_CONFIG)@Design '$(TOP_CONFIG)@Libraries and corners' $(TOP_CONFIG)@Synthesis \
	  flow/common/count_gates.tcl flow/common/check_gates.tcl \
	  -- sh -c "$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth && \
	            cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v"

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan '$(TOP_DONT_USE)' \
	  $(TOP_STAMPS)/synth $(BANK_ABSTRACT)/vrf_bank.lef $(TOP_CONFIG)@Floorplan \
	  flow/vrf_top/outline.tcl flow/common/scan_swap.tcl flow/vrf_top/pins.tcl \
	  flow/vrf_top/floorplan.tcl flow/vrf_top/pdn.tcl \
	  -- sh -c "$(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan"

top-place: top-floorplan $(TOP_BANK_VIEWS)
	$(STAGE) $(TOP_STAMPS)/place '$(TOP_DONT_USE)' \
	  $(TOP_STAMPS)/floorplan $(TOP_BANK_FILES) $(TOP_CONFIG)@Placement flow/common/repair_place.tcl flow/vrf_top/spine_repeaters.tcl \
	  flow/common/connect_supplies.tcl flow/common/scan_chains.tcl flow/vrf_top/scan.tcl \
	  -- sh -c "$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place"

# The bank views' clock insertion sets the tree balance. BANK_CLOCK_LATENCY
# (ps) stands in for it while the views come from a bank without a tree.
top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts '$(TOP_DONT_USE) $(BANK_CLOCK_LATENCY)' \
	  $(TOP_STAMPS)/place $(TOP_BANK_FILES) '$(TOP_CONFIG)@Clock tree' \
	  flow/vrf_top/cts_prepare.tcl flow/vrf_top/cts_finish.tcl \
	  flow/vrf_top/flow.sdc constraints/vrf_top/func.sdc \
	  -- sh -c "$(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts"

top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt '$(TOP_DONT_USE)' \
	  $(TOP_STAMPS)/cts '$(TOP_CONFIG)@Global route' flow/vrf_top/grt_layers.tcl flow/vrf_top/grt_repair.tcl \
	  -- sh -c "$(TOP_ORFS) clean_route && $(TOP_ORFS) do-grt"

top-route: top-grt
	$(STAGE) $(TOP_STAMPS)/route '$(TOP_DONT_USE)' \
	  $(TOP_STAMPS)/grt '$(TOP_CONFIG)@Detailed route' \
	  -- sh -c "rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* && \
	            $(TOP_ORFS) do-5_2_route"

# Repair on the routed database with extracted parasitics: threshold swaps,
# sizing and buffers, then incremental global and detailed routing of the
# touched nets only. Its database 5_2_eco.odb takes the fill cells, and the
# final stage, the GDS and the views are built from it.
TOP_ECO_SDC      := constraints/vrf_top/func.sdc
TOP_ECO_SETTINGS := ECO_SLEW_LIMIT=280 ECO_SETUP_MARGIN=10 ECO_HOLD_GUARD=3 ECO_HOLD_MARGIN=15

top-eco: top-route
	$(STAGE) $(TOP_STAMPS)/eco '$(TOP_DONT_USE) $(TOP_ECO_SETTINGS)' \
	  $(TOP_STAMPS)/route '$(TOP_CONFIG)@Detailed route' flow/vrf_top/eco_extract.tcl flow/vrf_top/eco_route.tcl \
	  flow/vrf_top/grt_layers.tcl $(TOP_ECO_SDC) \
	  -- sh -c "rm -f $(TOP_RESULTS)/5_2_eco.* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* && \
	            $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	              ECO_DB_IN=$(CURDIR)/$(TOP_RESULTS)/5_2_route.odb ECO_SPEF_OUT=$(CURDIR)/$(TOP_RESULTS)/5_2_route.spef && \
	            $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	              ECO_DB_IN=$(CURDIR)/$(TOP_RESULTS)/5_2_route.odb ECO_SPEF_IN=$(CURDIR)/$(TOP_RESULTS)/5_2_route.spef \
	              ECO_DB_OUT=$(CURDIR)/$(TOP_RESULTS)/5_2_eco.odb ECO_SPEF_OUT=$(CURDIR)/$(TOP_RESULTS)/5_2_eco.spef \
	              ECO_SDC=$(CURDIR)/$(TOP_ECO_SDC) $(TOP_ECO_SETTINGS) && \
	            $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/eco_fill.tcl RUN_LOG_NAME_STEM=5_5_eco_fill \
	              ECO_DB_IN=$(CURDIR)/$(TOP_RESULTS)/5_2_eco.odb && \
	            $(TOP_ORFS) do-5_route do-5_route.sdc"

# The bank's GDS is merged into the top's, so it must exist first.
top-final: top-eco
	@test -f $(BUILD)/vrf_bank/results/6_final.gds || \
	  { echo "top-final: the routed bank GDS build/vrf_bank/results/6_final.gds does not exist"; exit 1; }
	$(STAGE) $(TOP_STAMPS)/final '$(TOP_DONT_USE)' \
	  $(TOP_STAMPS)/eco '$(TOP_CONFIG)@Final' flow/vrf_top/final_prepare.tcl \
	  $(BUILD)/vrf_bank/results/6_final.gds \
	  -- sh -c "rm -f $(TOP_RESULTS)/6_* && $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# The feed points of the bump array are written into the sign-off
# configuration, where the IR analysis reads them.
.PHONY: top-bumps
top-bumps: top-floorplan
	openroad -python -exit flow/vrf_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/vrf_top.toml

# A configuration without the generated block must be refused.
.PHONY: top-bumps-fail
top-bumps-fail: top-floorplan
	mkdir -p $(TOP_BUILD)/fail
	grep -v "Bump feed points" signoff/vrf_top.toml > $(TOP_BUILD)/fail/no_bumps.toml
	if openroad -python -exit flow/vrf_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/fail/no_bumps.toml; then \
	  echo "bumps.py accepted a configuration without its block"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock report, picture and physical sign-off of the routed top
# ----------------------------------------------------------------------------
TOP_CORNERS  := slow typical fast
TOP_CLOCKS    = CLOCK_SDC=$(CURDIR)/constraints/vrf_top/func.sdc CLOCK_SKIP_PORTS='scan_en test_mode' \
  CLOCK_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef
TOP_PHYSICAL ?= $(BUILD)/flow-top/so_phys

.PHONY: top-clocks top-clocks-cts top-image-routed top-physical top-decks

# The tree after the clock tree stage, on the placement estimate
top-clocks-cts: top-cts
	rm -f $(TOP_BUILD)/reports/clocks_cts.rpt
	$(foreach corner,$(TOP_CORNERS),$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clocks_cts_$(corner) CLOCK_CORNER=$(corner) $(TOP_CLOCKS) CLOCK_SPEF=placement \
	  CLOCK_DB=$(CURDIR)/$(TOP_RESULTS)/4_cts.odb CLOCK_REPORT=$(CURDIR)/$(TOP_BUILD)/reports/clocks_cts.rpt &&) true
top-clocks: top-final
	rm -f $(TOP_BUILD)/reports/clocks.rpt
	$(foreach corner,$(TOP_CORNERS),$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clocks_$(corner) CLOCK_CORNER=$(corner) $(TOP_CLOCKS) \
	  CLOCK_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb CLOCK_REPORT=$(CURDIR)/$(TOP_BUILD)/reports/clocks.rpt &&) true

top-image-routed: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/image.tcl RUN_LOG_NAME_STEM=image_routed IMAGE_WIRES=1 \
	  IMAGE_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/$(TOP_BUILD)/vrf_top_routed.png
	convert $(TOP_BUILD)/vrf_top_routed.png -resize 1200x -colors 32 PNG8:runs/vrf_top_routed.png

# drc of the whole top takes most of a run, so the decks run on their own.
top-physical: top-final
	signoff run signoff/vrf_top.toml --only timing,layout -j $(TOP_CORES) --out $(TOP_PHYSICAL)

top-decks: top-final
	signoff run signoff/vrf_top.toml --only decks -j $(TOP_CORES) --out $(TOP_PHYSICAL)_decks

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each Liberty view is written in a session of its own, from the routed top
# with its extracted parasitics and the functional SDC without driving cells,
# one session for each input transition, joined into tables by
# view_tables.py as for the bank (bank.mk, Views for the top).
TOP_HANDOFF := $(BUILD)/handoff/vrf_top
TOP_VIEW_JOBS ?= 5
TOP_VIEW_SETTINGS := $(TOP_CORNERS) / $(BANK_VIEW_SLEWS) / $(BANK_VIEW_CLOCK_SLEW) / $(BANK_VIEW_MAX_SLEW)

.PHONY: top-abstract top-handoff
top-abstract: top-final
	$(STAGE) $(TOP_STAMPS)/abstract '$(TOP_VIEW_SETTINGS)' \
	  $(TOP_STAMPS)/final constraints/vrf_top/func.sdc flow/common/abstract.tcl \
	  flow/common/views.sh flow/common/view_tables.py flow/vrf_top/lef_keepout.py flow/vrf_top/targets.toml \
	  -- sh -c "mkdir -p $(TOP_BUILD)/abstract && \
	            grep -v set_driving_cell constraints/vrf_top/func.sdc > $(TOP_BUILD)/abstract/views.sdc && \
	            flow/common/views.sh $(CURDIR)/$(TOP_BUILD)/abstract vrf_top '$(TOP_CORNERS)' '$(BANK_VIEW_SLEWS)' \
	              $(BANK_VIEW_CLOCK_SLEW) $(TOP_VIEW_JOBS) $(BANK_VIEW_MAX_SLEW) $(CURDIR)/$(TOP_BUILD)/abstract/views.sdc -- \
	              env $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	              VIEW_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	              VIEW_SDC=$(CURDIR)/$(TOP_BUILD)/abstract/views.sdc && \
	            python3 flow/vrf_top/lef_keepout.py $(TOP_BUILD)/abstract/vrf_top.lef flow/vrf_top/targets.toml"

# The abstract without the keep-out in the targets must be refused.
.PHONY: top-lef-bad
top-lef-bad: top-abstract
	mkdir -p $(TOP_BUILD)/fail
	cp $(TOP_BUILD)/abstract/vrf_top.lef $(TOP_BUILD)/fail/vrf_top.lef
	grep -v '^rect' flow/vrf_top/targets.toml | sed 's/^\[\[keepout\]\]//' > $(TOP_BUILD)/fail/no_keepout.toml
	if python3 flow/vrf_top/lef_keepout.py $(TOP_BUILD)/fail/vrf_top.lef $(TOP_BUILD)/fail/no_keepout.toml; then \
	  echo "lef_keepout.py accepted targets without a keep-out"; exit 1; \
	fi

top-handoff: top-abstract
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds  $(TOP_HANDOFF)/vrf_top.gds
	cp $(TOP_RESULTS)/6_final.v    $(TOP_HANDOFF)/vrf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/vrf_top.spef
	cp $(TOP_BUILD)/abstract/vrf_top.lef $(TOP_HANDOFF)/vrf_top.lef
	$(MAKE) --no-print-directory -j6 top-handoff-views
	$(MAKE) --no-print-directory -j6 top-handoff-sdc

# ----------------------------------------------------------------------------
# Placed timing by mode, picture
# ----------------------------------------------------------------------------
top-reports: top-place
	$(STAGE) $(TOP_STAMPS)/reports '$(TOP_MODES)' \
	  $(TOP_STAMPS)/place $(foreach mode,$(TOP_MODES),constraints/vrf_top/$(mode).sdc) \
	  flow/common/mode_check.tcl flow/vrf_top/spine_paths.tcl flow/vrf_top/image.tcl \
	  -- sh -c "$(foreach mode,$(TOP_MODES),$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_check.tcl \
	              RUN_LOG_NAME_STEM=mode_$(mode) CHECK_MODE=$(mode) CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb && \
	            $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/spine_paths.tcl \
	              RUN_LOG_NAME_STEM=spine_$(mode) CHECK_MODE=$(mode) CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb &&) \
	            $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vrf_top/image.tcl RUN_LOG_NAME_STEM=image \
	              IMAGE_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(TOP_BUILD)/vrf_top_placed.png"

# Without the bound on the asynchronous inputs the check must fail.
.PHONY: top-reports-fail
top-reports-fail: top-place
	mkdir -p $(TOP_BUILD)/fail
	grep -v "set_max_delay" constraints/vrf_top/func.sdc > $(TOP_BUILD)/fail/func_unbounded.sdc
	if $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_check.tcl RUN_LOG_NAME_STEM=mode_fail \
	     CHECK_MODE=func CHECK_SDC=$(CURDIR)/$(TOP_BUILD)/fail/func_unbounded.sdc \
	     CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb; then \
	  echo "mode_check.tcl accepted asynchronous inputs without a bound"; exit 1; \
	fi
	grep -q "missing set_input_delay" $(TOP_BUILD)/logs/mode_fail.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The floorplan targets are read on the placed top, because the top's own
# chains are stitched and its utilization is known only after placement.
top_floorplan_check = openroad -python -exit scripts/check_floorplan.py flow/vrf_top/targets.toml $(1) \
  START_DB=$(TOP_RESULTS)/2_floorplan.odb \
  $(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$$($(TOP_ORFS) print-$(key) | sed -n 's/^$(key): //p'))

.PHONY: top-floorplan-check
top-floorplan-check: top-place
	set -o pipefail; $(call top_floorplan_check,$(TOP_RESULTS)/3_place.odb) | tee $(TOP_BUILD)/reports/floorplan_check.rpt
	@! grep '^----' $(TOP_BUILD)/reports/floorplan_check.rpt || \
	  { echo "top-floorplan-check: a target of the top was not checked"; exit 1; }
	openroad -python -exit flow/vrf_top/bumps.py --check $(TOP_RESULTS)/2_floorplan.odb signoff/vrf_top.toml

# The grid check of placed_check.tcl takes about 100 s on the top, so it
# runs here and not in CI.
top-ci: top-reports top-floorplan-check
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_check.tcl RUN_LOG_NAME_STEM=placed_check \
	  CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb
	signoff run signoff/vrf_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_EARLY_OUT)

# ----------------------------------------------------------------------------
# Floorplan and bump checks on bad inputs
# ----------------------------------------------------------------------------
# Each copy of the placed top or of the configuration holds one fault, and
# its check must fail on that item alone.
TOP_FLOORPLAN_BAD := $(BUILD)/top-floorplan-bad

.PHONY: top-keepout-bad top-pin-side-bad top-bumps-stale

top-keepout-bad: top-place
	@mkdir -p $(TOP_FLOORPLAN_BAD)
	openroad -python -exit flow/vrf_top/floorplan_bad.py $(TOP_RESULTS)/3_place.odb \
	  $(TOP_FLOORPLAN_BAD)/keepout.odb keepout 4 > $(TOP_FLOORPLAN_BAD)/keepout_edit.log 2>&1
	@if $(call top_floorplan_check,$(TOP_FLOORPLAN_BAD)/keepout.odb) > $(TOP_FLOORPLAN_BAD)/keepout.log 2>&1; then \
	  echo "bad input moved keep-out: passed"; exit 1; fi
	@grep -q '^MISS  keep-out 0 blockage' $(TOP_FLOORPLAN_BAD)/keepout.log \
	  && grep -q '^FLOORPLAN FAIL: 1 misses' $(TOP_FLOORPLAN_BAD)/keepout.log \
	  || { echo "bad input moved keep-out: failed for another reason"; cat $(TOP_FLOORPLAN_BAD)/keepout.log; exit 1; }
	@grep '^MISS' $(TOP_FLOORPLAN_BAD)/keepout.log
	@echo "bad input moved keep-out: failed as expected"

top-pin-side-bad: top-place
	@mkdir -p $(TOP_FLOORPLAN_BAD)
	openroad -python -exit flow/vrf_top/floorplan_bad.py $(TOP_RESULTS)/3_place.odb \
	  $(TOP_FLOORPLAN_BAD)/pin_side.odb pin 'rd_valid[0]' > $(TOP_FLOORPLAN_BAD)/pin_side_edit.log 2>&1
	@if $(call top_floorplan_check,$(TOP_FLOORPLAN_BAD)/pin_side.odb) > $(TOP_FLOORPLAN_BAD)/pin_side.log 2>&1; then \
	  echo "bad input pin on the wrong side: passed"; exit 1; fi
	@grep -q '^MISS  pins rd_\*.*1 wrong: rd_valid\[0\] off side W$$' $(TOP_FLOORPLAN_BAD)/pin_side.log \
	  && grep -q '^FLOORPLAN FAIL: 1 misses' $(TOP_FLOORPLAN_BAD)/pin_side.log \
	  || { echo "bad input pin on the wrong side: failed for another reason"; cat $(TOP_FLOORPLAN_BAD)/pin_side.log; exit 1; }
	@grep '^MISS' $(TOP_FLOORPLAN_BAD)/pin_side.log
	@echo "bad input pin on the wrong side: failed as expected"

# The first VDD feed point of a copy of the configuration is moved to y 0.
top-bumps-stale: top-floorplan
	@mkdir -p $(TOP_FLOORPLAN_BAD)
	sed '/^sources.VDD/s/\["M9", \([0-9.]*\), [0-9.]*\]/["M9", \1, 0.000]/' signoff/vrf_top.toml \
	  > $(TOP_FLOORPLAN_BAD)/stale_bumps.toml
	@if openroad -python -exit flow/vrf_top/bumps.py --check $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_FLOORPLAN_BAD)/stale_bumps.toml > $(TOP_FLOORPLAN_BAD)/stale_bumps.log 2>&1; then \
	  echo "bad input stale bump list: passed"; exit 1; fi
	@grep -q 'bump list stale' $(TOP_FLOORPLAN_BAD)/stale_bumps.log \
	  && grep -q '^    1 not from the floorplan: M9 [0-9.]* 0.000$$' $(TOP_FLOORPLAN_BAD)/stale_bumps.log \
	  && grep -q '^    1 missing: ' $(TOP_FLOORPLAN_BAD)/stale_bumps.log \
	  && [ $$(grep -c '^  V[DS][DS]: ' $(TOP_FLOORPLAN_BAD)/stale_bumps.log) -eq 1 ] \
	  || { echo "bad input stale bump list: failed for another reason"; cat $(TOP_FLOORPLAN_BAD)/stale_bumps.log; exit 1; }
	@grep -e '^bumps.py' -e '^  ' $(TOP_FLOORPLAN_BAD)/stale_bumps.log
	@echo "bad input stale bump list: failed as expected"
