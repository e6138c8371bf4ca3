# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the vrf_top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export VRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = vrf_top
export DESIGN_NICKNAME = vrf_top
export PLATFORM        = asap7

# The design's own file list, without the bank and the SRAM model, because
# the bank is a hardened block here.
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(addprefix $(VRF_ROOT)/,$(shell python3 -c "import json; \
    print(' '.join(f for f in json.load(open('$(VRF_ROOT)/design.json'))['files'] \
    if not f.startswith(('rtl/models/', 'rtl/bank/'))))"))
endif
export VERILOG_FILES
export SDC_FILE = $(VRF_ROOT)/flow/vrf_top/flow.sdc

# Bank views, made by bank-abstract
export BANK_ABSTRACT  ?= $(VRF_ROOT)/build/vrf_bank/abstract
export ADDITIONAL_LEFS = $(BANK_ABSTRACT)/vrf_bank.lef
export ADDITIONAL_LIBS = $(BANK_ABSTRACT)/vrf_bank_slow.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/vrf_bank_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/vrf_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/vrf_bank_typical.lib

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

# Port strip west of the banks, channel between bank columns and spine
# height. The outline follows from these and the bank's own outline.
export TOP_MARGIN_X  = 0.864
export TOP_MARGIN_Y  = 1.08
export STRIP_WIDTH   = 30.24
export CHANNEL_WIDTH = 7.776
export SPINE_HEIGHT  = 60.48
export KEEPOUT_SIZE  = 20.0

# South end of the strip, for the AXI slave and the BIST controller
export TEST_CORNER_HEIGHT = 21.6

# The reset synchronizer flops have an asynchronous reset and no scan twin.
# The start synchronizer stays off the chains so that no chain ends on it,
# and the banks bring their own chains.
export SCAN_EXEMPT = u_reset.u_core_sync.* u_reset.u_axi_sync.* u_bist.u_start_sync.* u_bank*

export PRE_FLOORPLAN_TCL   = $(VRF_ROOT)/flow/vrf_top/outline.tcl
export FOOTPRINT_TCL       = $(VRF_ROOT)/flow/vrf_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(VRF_ROOT)/flow/vrf_top/floorplan.tcl
export MACRO_ROWS_HALO_X   = 0.432
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(VRF_ROOT)/flow/vrf_top/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer's congestion estimate spreads each broadcast net over its whole
# box, banks included, where only M7 is free, and so reads most of the die
# as overflowed. Routability mode is off and global routing judges the spine.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT        = 100
export POST_RESIZE_TCL        = $(VRF_ROOT)/flow/vrf_top/spine_repeaters.tcl
export PLACE_SETUP_MARGIN     = 20

# Longest wire between repeaters (um), from the spine's slew at SS
export SPINE_REPEATER_SPACING = 120
export POST_DETAIL_PLACE_TCL  = $(VRF_ROOT)/flow/common/connect_supplies.tcl

# Cells that belong to no region are moved out of the register region,
# across up to half of the strip, and repair buffers left over a bank edge
# reach the spine rows (27 um and 10 um by default).
export DETAIL_PLACEMENT_ARGS  = -max_displacement {30 30}

# Scan chains are stitched by location after global placement. Chains 0 to
# 31 belong to the banks, whose outputs are joined to their ports there.
export POST_GLOBAL_PLACE_TCL = $(VRF_ROOT)/flow/vrf_top/scan.tcl
export SCAN_CHAINS           = clk:32,33,34 aclk:35
export SCAN_MAX_LENGTH       = 700
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L
export SCAN_ASYNC_INPUTS     = rst_n aresetn bist_start

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair runs in the finishing hook, after the bank tree is built
# and the constraints are read again against the tree.
export PRE_CTS_TCL            = $(VRF_ROOT)/flow/vrf_top/cts_prepare.tcl
export POST_CTS_TCL           = $(VRF_ROOT)/flow/vrf_top/cts_finish.tcl
export TOP_SDC                = $(VRF_ROOT)/flow/vrf_top/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Setup slack (ps) that a hold buffer must leave on every path through it,
# above the 60 ps that input paths lose from the clock tree estimate to
# global routing
export HOLD_SETUP_GUARD       = 80

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The floorplan stores the platform's layer capacities, so the top's own
# are set again right before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(VRF_ROOT)/flow/vrf_top/grt_layers.tcl

# Repairs that the routed top's sign-off asked for, with the global route's
# parasitics, ahead of detailed routing. They replace the stock repairs of
# the stage, whose hold buffers keep no setup slack.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(VRF_ROOT)/flow/vrf_top/grt_repair.tcl

# Removal margin (ps) of the reset synchronizers in shift, for the loss in
# detailed routing (15 ps in top_route_5)
export RESET_HOLD_MARGIN     = 25

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, so the final report's grid
# analysis stops on the supply straps without these values.
export PRE_FINAL_REPORT_TCL = $(VRF_ROOT)/flow/vrf_top/final_prepare.tcl

# The bank's layout is merged from its own routed GDS. The SRAM views have
# no layout, as for the bank.
export ADDITIONAL_GDS  = $(VRF_ROOT)/build/vrf_bank/results/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
