# ==============================================================================
# config.mk
# Flow settings of the bank partition
# ==============================================================================

# ==============================================================================
# Design and libraries
# ==============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = cfm_bank
export DESIGN_NICKNAME = cfm_bank

# The source list is the one that sign-off reads.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/cfm_bank.json"))["files"]))')

# The flow times both modes with scan_en and test_mode free, so shift paths
# get hold repair too. The mode files add case analysis for sign-off.
export SDC_FILE     = constraints/cfm_bank_common.sdc
export CFM_SDC_FILE = $(abspath $(SDC_FILE))

# The first threshold voltage gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The macros have a typical view only, which both corners share.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ==============================================================================
# Synthesis
# ==============================================================================
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export CFM_CLOCK_GATE_MAP      = flow/cfm_clock_gate_icg.v
export CFM_GATE_MIN_FLOPS      = 4

# ==============================================================================
# Floorplan
# ==============================================================================
# The outline keeps the architecture's 74 x 190 um shape (2.57), but never
# less than the counter column's height. Placement repair added 4 to 7% of
# the synthesized cell area on the first placements.
export PRE_FLOORPLAN_TCL    = flow/cfm_bank/outline.tcl
export CFM_UTILIZATION      = 0.52
export CFM_ASPECT           = 2.57
export CFM_CORE_MARGIN      = 1.08
export CFM_REPAIR_GROWTH    = 0.05

export POST_FLOORPLAN_TCL   = flow/scan_insert.tcl
export CFM_SCAN_ENABLE      = scan_en
export CFM_TEST_MODE        = test_mode

export MACRO_PLACEMENT_TCL  = flow/cfm_bank/macros.tcl
export POST_MACRO_PLACE_TCL = flow/cfm_bank/pins.tcl
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

export PDN_TCL              = flow/cfm_bank/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export CFM_SCAN_CHAINS        = 4
export POST_DETAIL_PLACE_TCL  = flow/post_place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# ==============================================================================
# Routing and finishing
# ==============================================================================
export SKIP_REPORT_METRICS = 1
