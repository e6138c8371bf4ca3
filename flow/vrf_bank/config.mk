# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the bank partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export VRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = vrf_bank
export DESIGN_NICKNAME = vrf_bank
export PLATFORM        = asap7

# The file list is the design's own, without the behavioural SRAM model.
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(addprefix $(VRF_ROOT)/,$(shell python3 -c "import json; \
    print(' '.join(f for f in json.load(open('$(VRF_ROOT)/designs/vrf_bank.json'))['files'] \
    if not f.startswith('rtl/models/')))"))
endif
export VERILOG_FILES
export SDC_FILE = $(VRF_ROOT)/constraints/vrf_bank/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = $(VRF_ROOT)/flow/common/count_gates.tcl
export POST_SYNTH_TCL         = $(VRF_ROOT)/flow/common/check_gates.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export BANK_UTILIZATION    = 0.54
export BANK_ASPECT_RATIO   = 2.0
export PRE_FLOORPLAN_TCL   = $(VRF_ROOT)/flow/vrf_bank/outline.tcl
export MACRO_PLACEMENT_TCL = $(VRF_ROOT)/flow/vrf_bank/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(VRF_ROOT)/flow/vrf_bank/pdn.tcl
export POST_PDN_TCL        = $(VRF_ROOT)/flow/vrf_bank/pins.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.65
export TNS_END_PERCENT       = 100
export POST_RESIZE_TCL       = $(VRF_ROOT)/flow/common/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(VRF_ROOT)/flow/common/connect_supplies.tcl
export PLACE_SETUP_MARGIN    = 20
export PRE_GLOBAL_PLACE_TCL  = $(VRF_ROOT)/flow/vrf_bank/clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(VRF_ROOT)/flow/common/scan_chains.tcl
export SCAN_CHAINS           = clk:0,1,2,3
export SCAN_MAX_LENGTH       = 700
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VRF_ROOT)/flow/common/cts_detach.tcl
export POST_CTS_TCL           = $(VRF_ROOT)/flow/common/cts_repair.tcl
export CTS_CLOCK_LAYER        = M5
export CTS_DETACH_MASTERS     = fakeregfile_64x64
export CTS_DETACH_PINS        = rclk wclk
export CTS_MACRO_BUFFER       = BUFx4_ASAP7_75t_L
export CTS_MACRO_TOLERANCE    = 20
export REPAIR_SDC             = $(VRF_ROOT)/constraints/vrf_bank/func.sdc
# Hold margins (specification, Clock trees): 3 ps on every path, for the
# change from placement estimates to extracted wires, and 10 ps on the
# paths from the inputs and to the outputs, for the 4 to 6 ps by which
# flat timing reads a bank's hold below its own (cts_repair.tcl).
export HOLD_SLACK_MARGIN      = 3
export HOLD_BOUNDARY_MARGIN   = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The floorplan stores the platform's layer capacities, so the bank's own are
# set again right before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(VRF_ROOT)/flow/vrf_bank/grt_layers.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export POST_DENSITY_FILL_TCL = $(VRF_ROOT)/flow/vrf_bank/eco.tcl
