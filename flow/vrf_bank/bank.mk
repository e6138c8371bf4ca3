# ----------------------------------------------------------------------------
# bank.mk  Bank partition flow targets
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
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
# Abstract for the top
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, from the functional SDC
# without driving cells.
BANK_CORNERS := slow typical fast

bank-abstract: bank-place
	$(STAGE) $(BANK_STAMPS)/abstract '$(BANK_CORNERS)' \
	  $(BANK_STAMPS)/place constraints/vrf_bank/func.sdc flow/common/abstract.tcl \
	  -- sh -c "mkdir -p $(BANK_BUILD)/abstract && \
	            grep -v set_driving_cell constraints/vrf_bank/func.sdc > $(BANK_BUILD)/abstract/views.sdc && \
	            $(foreach corner,$(BANK_CORNERS),$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	              RUN_LOG_NAME_STEM=abstract_$(corner) VIEW_CORNER=$(corner) \
	              VIEW_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb VIEW_SDC=$(CURDIR)/$(BANK_BUILD)/abstract/views.sdc \
	              VIEW_DIR=$(CURDIR)/$(BANK_BUILD)/abstract &&) true"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
bank-ci: bank-modes
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_check.tcl RUN_LOG_NAME_STEM=placed_check \
	  CHECK_DB=$(CURDIR)/$(BANK_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py flow/vrf_bank/targets.toml $(BANK_RESULTS)/3_place.odb \
	  START_DB=$(BANK_RESULTS)/2_floorplan.odb \
	  $(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$$($(BANK_ORFS) print-$(key) | sed -n 's/^$(key): //p'))
	signoff run signoff/vrf_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(BANK_EARLY_OUT)
