# ----------------------------------------------------------------------------
# top.mk  Top level flow targets
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
TOP_CORES     ?= 4
TOP_BUILD     := $(BUILD)/vrf_top
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_RESULTS   := $(TOP_BUILD)/results
TOP_CONFIG    := flow/vrf_top/config.mk
TOP_EARLY_OUT ?= $(BUILD)/signoff/vrf_top.early
STAGE         ?= flow/common/stage.sh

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
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-reports top-ci

# The bank is a black box here, so only its port list matters to synthesis.
top-synth: $(TOP_BANK_VIEWS)
	$(STAGE) $(TOP_STAMPS)/synth '$(TOP_DONT_USE)' \
	  $(TOP_RTL) flow/vrf_top/flow.sdc constraints/vrf_top/func.sdc $(BANK_ABSTRACT)/vrf_bank_slow.lib \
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
	  $(TOP_STAMPS)/floorplan $(TOP_BANK_FILES) $(TOP_CONFIG)@Placement flow/common/repair_place.tcl \
	  flow/common/connect_supplies.tcl \
	  -- sh -c "$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place"

# ----------------------------------------------------------------------------
# Placed timing by mode, picture
# ----------------------------------------------------------------------------
TOP_MODES := func shift bist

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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
top-ci: top-reports
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_check.tcl RUN_LOG_NAME_STEM=placed_check \
	  CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py flow/vrf_top/targets.toml $(TOP_RESULTS)/3_place.odb \
	  START_DB=$(TOP_RESULTS)/2_floorplan.odb \
	  $(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$$($(TOP_ORFS) print-$(key) | sed -n 's/^$(key): //p'))
	signoff run signoff/vrf_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_EARLY_OUT)
