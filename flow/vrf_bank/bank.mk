# ----------------------------------------------------------------------------
# bank.mk  Bank partition flow targets
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 12
BANK_BUILD     := $(BUILD)/vrf_bank
BANK_STAMPS    := $(BANK_BUILD)/stamps
BANK_RESULTS   := $(BANK_BUILD)/results
BANK_CONFIG    := flow/vrf_bank/config.mk
BANK_EARLY_OUT ?= $(BUILD)/signoff/vrf_bank.early
STAGE          := flow/common/stage.sh

# The platform's dont-use list is repeated here, because the command line
# replaces it. DFFHQx4 is added since it has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_RTL = designs/vrf_bank.json $(shell python3 -c "import json; \
  print(' '.join(f for f in json.load(open('designs/vrf_bank.json'))['files'] if not f.startswith('rtl/models/')))")

# ORFS runs in a clean make environment, with its results under build/vrf_bank.
BANK_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BANK_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(BANK_RESULTS) \
  LOG_DIR=$(CURDIR)/$(BANK_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(BANK_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(BANK_BUILD)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: bank-synth bank-floorplan bank-place bank-modes bank-image bank-abstract bank-ci

bank-synth:
	$(STAGE) $(BANK_STAMPS)/synth '$(BANK_DONT_USE)' \
	  $(BANK_RTL) constraints/vrf_bank/func.sdc \
	  $(BANK_CONFIG)@Design '$(BANK_CONFIG)@Libraries and corners' $(BANK_CONFIG)@Synthesis \
	  flow/common/count_gates.tcl flow/common/check_gates.tcl \
	  -- sh -c "$(BANK_ORFS) clean_synth && $(BANK_ORFS) synth && \
	            cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.v"

bank-floorplan: bank-synth
	$(STAGE) $(BANK_STAMPS)/floorplan '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/synth $(BANK_CONFIG)@Floorplan \
	  flow/vrf_bank/outline.tcl flow/common/scan_swap.tcl flow/vrf_bank/macros.tcl \
	  flow/vrf_bank/pdn.tcl flow/vrf_bank/pins.tcl \
	  -- sh -c "$(BANK_ORFS) clean_floorplan && $(BANK_ORFS) do-floorplan"

bank-place: bank-floorplan
	$(STAGE) $(BANK_STAMPS)/place '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/floorplan $(BANK_CONFIG)@Placement \
	  flow/common/repair_place.tcl flow/common/connect_supplies.tcl \
	  flow/vrf_bank/clock_root.tcl flow/common/scan_chains.tcl \
	  -- sh -c "$(BANK_ORFS) clean_place && $(BANK_ORFS) do-place"

# ----------------------------------------------------------------------------
# Constraints and placed timing by mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en at 1, which OpenSTA cannot pass through the clock
# gates, so its check lifts that case analysis (see mode_check.tcl).
BANK_MODES      := func shift bist
BANK_FREE_shift := scan_en

bank-modes: bank-place
	$(STAGE) $(BANK_STAMPS)/modes '$(BANK_MODES) $(BANK_FREE_shift)' \
	  $(BANK_STAMPS)/place $(foreach mode,$(BANK_MODES),constraints/vrf_bank/$(mode).sdc) \
	  flow/common/mode_check.tcl \
	  -- sh -c "$(foreach mode,$(BANK_MODES),$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_check.tcl \
	              RUN_LOG_NAME_STEM=mode_$(mode) CHECK_MODE=$(mode) CHECK_FREE='$(BANK_FREE_$(mode))' \
	              CHECK_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb &&) true"

# ----------------------------------------------------------------------------
# Picture of the placed bank
# ----------------------------------------------------------------------------
bank-image: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(BANK_BUILD)/placed.png
	convert $(BANK_BUILD)/placed.png -colors 32 PNG8:runs/vrf_bank_placed.png

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
.PHONY: bank-cts bank-grt bank-route bank-final

bank-cts: bank-place
	$(STAGE) $(BANK_STAMPS)/cts '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/place '$(BANK_CONFIG)@Clock tree' constraints/vrf_bank/func.sdc \
	  flow/common/cts_detach.tcl flow/common/cts_repair.tcl \
	  -- sh -c "$(BANK_ORFS) clean_cts && $(BANK_ORFS) do-cts"

bank-grt: bank-cts
	$(STAGE) $(BANK_STAMPS)/grt '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/cts '$(BANK_CONFIG)@Global route' flow/vrf_bank/grt_layers.tcl \
	  -- sh -c "$(BANK_ORFS) clean_route && $(BANK_ORFS) do-grt"

bank-route: bank-grt
	$(STAGE) $(BANK_STAMPS)/route '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/grt '$(BANK_CONFIG)@Detailed route' \
	  -- sh -c "$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# The swaps of eco.tcl run in this stage, on the routed database, ahead of the
# final report and the GDS.
bank-final: bank-route
	$(STAGE) $(BANK_STAMPS)/final '$(BANK_DONT_USE)' \
	  $(BANK_STAMPS)/route '$(BANK_CONFIG)@Finishing' flow/vrf_bank/eco.tcl \
	  -- sh -c "$(BANK_ORFS) do-finish && $(BANK_ORFS) do-gds"

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, from the routed bank with
# its extracted parasitics and from the functional SDC without driving cells.
# A session writes the inputs' setup and hold at one input transition, and
# view_tables.py joins a corner's sessions into tables over the transitions
# below (ps), so that the top reads the block's first stages at the
# transition that its nets give. Inputs carry a max_transition of
# BANK_VIEW_MAX_SLEW, the cells' own limit; the clock pin is taken at the
# 30 ps that the top's bank clock tree gives (27 to 35 ps at SS, release_1).
BANK_CORNERS         := slow typical fast
BANK_VIEW_SLEWS      := 10 60 150 320 600
BANK_VIEW_CLOCK_SLEW := 30
BANK_VIEW_MAX_SLEW   := 320
BANK_VIEW_JOBS       ?= 5
BANK_VIEW_SETTINGS   := $(BANK_CORNERS) / $(BANK_VIEW_SLEWS) / $(BANK_VIEW_CLOCK_SLEW) / $(BANK_VIEW_MAX_SLEW)

# Views of one database
bank_views = mkdir -p $(BANK_BUILD)/abstract && \
  grep -v set_driving_cell constraints/vrf_bank/func.sdc > $(BANK_BUILD)/abstract/views.sdc && \
  flow/common/views.sh $(CURDIR)/$(BANK_BUILD)/abstract vrf_bank '$(BANK_CORNERS)' '$(BANK_VIEW_SLEWS)' \
    $(BANK_VIEW_CLOCK_SLEW) $(BANK_VIEW_JOBS) $(BANK_VIEW_MAX_SLEW) $(CURDIR)/$(BANK_BUILD)/abstract/views.sdc -- \
    env $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl VIEW_DB=$(CURDIR)/$(BANK_RESULTS)/$(1) $(2) \
    VIEW_SDC=$(CURDIR)/$(BANK_BUILD)/abstract/views.sdc

bank-abstract: bank-final
	$(STAGE) $(BANK_STAMPS)/abstract '$(BANK_VIEW_SETTINGS)' \
	  $(BANK_STAMPS)/final constraints/vrf_bank/func.sdc flow/common/abstract.tcl \
	  flow/common/views.sh flow/common/view_tables.py \
	  -- sh -c "$(call bank_views,6_final.odb,VIEW_SPEF=$(CURDIR)/$(BANK_RESULTS)/6_final.spef)"

# CI times the synthesized top against views of the placed bank, with an
# ideal clock, because it does not route the bank. These views are never
# handed off.
.PHONY: bank-abstract-placed
bank-abstract-placed: bank-place
	rm -f $(BANK_STAMPS)/abstract
	$(call bank_views,3_place.odb,)

# ----------------------------------------------------------------------------
# Clock report of the routed bank
# ----------------------------------------------------------------------------
# scan_en reaches every flop, so its paths do not mark port registers.
BANK_CLOCKS = CLOCK_SDC=$(CURDIR)/constraints/vrf_bank/func.sdc CLOCK_SKIP_PORTS=scan_en \
  CLOCK_SPEF=$(CURDIR)/$(BANK_RESULTS)/6_final.spef

.PHONY: bank-clocks bank-clocks-fail
bank-clocks: bank-final
	rm -f $(BANK_BUILD)/reports/clocks.rpt
	$(foreach corner,$(BANK_CORNERS),$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clocks_$(corner) CLOCK_CORNER=$(corner) $(BANK_CLOCKS) \
	  CLOCK_DB=$(CURDIR)/$(BANK_RESULTS)/6_final.odb CLOCK_REPORT=$(CURDIR)/$(BANK_BUILD)/reports/clocks.rpt &&) true

# The placed database has no tree, so the report must refuse it.
bank-clocks-fail: bank-final
	if $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clocks_fail \
	     CLOCK_CORNER=slow $(BANK_CLOCKS) CLOCK_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb \
	     CLOCK_REPORT=$(CURDIR)/$(BANK_BUILD)/reports/clocks_fail.rpt; then \
	  echo "clock_report.tcl accepted a database without a clock tree"; exit 1; \
	fi
	grep -q "there is no clock tree" $(BANK_BUILD)/logs/clocks_fail.log

# ----------------------------------------------------------------------------
# Pictures and physical sign-off
# ----------------------------------------------------------------------------
BANK_PHYSICAL ?= $(BUILD)/flow-bank/so_phys

.PHONY: bank-image-routed bank-physical
bank-image-routed: bank-final
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_routed \
	  IMAGE_DB=$(CURDIR)/$(BANK_RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/$(BANK_BUILD)/routed.png
	convert $(BANK_BUILD)/routed.png -colors 32 PNG8:runs/vrf_bank_routed.png

bank-physical: bank-final
	signoff run signoff/vrf_bank.toml --only timing,layout,decks -j $(NUM_CORES) --out $(BANK_PHYSICAL)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
BANK_HANDOFF := $(BUILD)/handoff/vrf_bank

.PHONY: bank-handoff
bank-handoff: bank-abstract
	rm -rf $(BANK_HANDOFF) && mkdir -p $(BANK_HANDOFF)
	cp $(BANK_RESULTS)/6_final.gds  $(BANK_HANDOFF)/vrf_bank.gds
	cp $(BANK_RESULTS)/6_final.v    $(BANK_HANDOFF)/vrf_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_HANDOFF)/vrf_bank.spef
	cp $(BANK_BUILD)/abstract/vrf_bank.lef $(BANK_HANDOFF)/vrf_bank.lef
	$(MAKE) --no-print-directory -j6 bank-handoff-views
	$(MAKE) --no-print-directory -j6 bank-handoff-sdc

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
bank-ci: bank-modes
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_check.tcl RUN_LOG_NAME_STEM=placed_check \
	  CHECK_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py flow/vrf_bank/targets.toml $(BANK_RESULTS)/3_place.odb \
	  START_DB=$(BANK_RESULTS)/2_floorplan.odb \
	  $(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$$($(BANK_ORFS) print-$(key) | sed -n 's/^$(key): //p'))
	signoff run signoff/vrf_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(BANK_EARLY_OUT)

# ----------------------------------------------------------------------------
# Scan order rule on a bad input
# ----------------------------------------------------------------------------
# The placed bank's chains stitched again by location alone: the floorplan
# and scan check must fail on the order rule and on nothing else.
SCAN_ORDER_BAD := $(BUILD)/scan-order-bad

bank-scan-order-bad: bank-place
	@mkdir -p $(SCAN_ORDER_BAD)
	openroad -python -exit scripts/scan_order_bad.py flow/vrf_bank/targets.toml $(BANK_RESULTS)/3_place.odb \
	  $(SCAN_ORDER_BAD)/vrf_bank.odb > $(SCAN_ORDER_BAD)/stitch.log 2>&1
	@if openroad -python -exit scripts/check_floorplan.py flow/vrf_bank/targets.toml $(SCAN_ORDER_BAD)/vrf_bank.odb \
	  START_DB=$(BANK_RESULTS)/2_floorplan.odb \
	  $(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$$($(BANK_ORFS) print-$(key) | sed -n 's/^$(key): //p')) \
	  > $(SCAN_ORDER_BAD)/check.log 2>&1; then echo "bad input scan order: passed"; exit 1; fi
	@grep -q '^MISS  scan chain order' $(SCAN_ORDER_BAD)/check.log && grep -q '^FLOORPLAN FAIL: 1 misses' $(SCAN_ORDER_BAD)/check.log \
	  || { echo "bad input scan order: failed for another reason"; cat $(SCAN_ORDER_BAD)/check.log; exit 1; }
	@grep '^MISS' $(SCAN_ORDER_BAD)/check.log
	@echo "bad input scan order: failed as expected"

.PHONY: bank-scan-order-bad

# ----------------------------------------------------------------------------
# View tables on bad inputs
# ----------------------------------------------------------------------------
# view_tables.py must stop on two sessions that did not apply their input
# transition (equal values) and on sessions of different blocks.
VIEWS_BAD := $(BUILD)/views-bad
view_lib = printf '%s\n' 'library (x) {' '  lu_table_template(template_1) {' '  }' \
  '    pin("$(1)") {' '      direction : input;' '      timing() {' '        timing_type : setup_rising;' \
  '        rise_constraint(scalar) {' '          values("$(2)");' '        }' '      }' '    }' '}' > $(3)

.PHONY: views-bad
views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(call view_lib,d,-50.0,$(VIEWS_BAD)/a.lib)
	@$(call view_lib,d,-50.0,$(VIEWS_BAD)/b.lib)
	@$(call view_lib,e,-20.0,$(VIEWS_BAD)/c.lib)
	@$(call view_lib,d,-20.0,$(VIEWS_BAD)/d.lib)
	@python3 flow/common/view_tables.py --slews '10 320' --max-transition 320 --out $(VIEWS_BAD)/ok.lib \
	  $(VIEWS_BAD)/a.lib $(VIEWS_BAD)/d.lib > $(VIEWS_BAD)/ok.log 2>&1 || { echo "views-bad: good input failed"; exit 1; }
	@grep -q 'max_transition : 320;' $(VIEWS_BAD)/ok.lib && grep -q 'values("-50.00000, -20.00000")' $(VIEWS_BAD)/ok.lib \
	  || { echo "views-bad: good input gave no table"; exit 1; }
	@if python3 flow/common/view_tables.py --slews '10 320' --max-transition 320 --out $(VIEWS_BAD)/same.lib \
	  $(VIEWS_BAD)/a.lib $(VIEWS_BAD)/b.lib > $(VIEWS_BAD)/same.log 2>&1; then echo "views-bad: equal sessions passed"; exit 1; fi
	@grep -q 'did not apply it' $(VIEWS_BAD)/same.log || { echo "views-bad: equal sessions failed for another reason"; exit 1; }
	@if python3 flow/common/view_tables.py --slews '10 320' --max-transition 320 --out $(VIEWS_BAD)/other.lib \
	  $(VIEWS_BAD)/a.lib $(VIEWS_BAD)/c.lib > $(VIEWS_BAD)/other.log 2>&1; then echo "views-bad: other block passed"; exit 1; fi
	@grep -q 'differs from' $(VIEWS_BAD)/other.log || { echo "views-bad: other block failed for another reason"; exit 1; }
	@echo "views-bad: equal sessions and another block's session stopped view_tables.py as expected"
