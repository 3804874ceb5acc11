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
# The bank's height sets the top's aspect (specification, Bank outline and
# Top-level floorplan): the top is 2 x 8 + 2 x w + 72 um wide and
# 2 x 5 + 4 x h + 3 x 12 um high for a bank of w x h. At 52% the bank's
# core is about 12,840 um2. 94 groups of eight rows (203.04 um of core,
# 207.36 um of die) give a core about 63.3 um wide, a bank die of about
# 65.4 x 207.4 um (13,560 um2) and a top of about 218.8 x 875.4 um, 1:4.00.
# 93 and 95 groups give 1:3.94 and 1:4.06, outside the 3.96 to 4.04 band.
export PRE_FLOORPLAN_TCL    = flow/cfm_bank/outline.tcl
export CFM_UTILIZATION      = 0.52
export CFM_ROW_GROUPS       = 94

# The macros' M4 pins stand 288 nm apart, 60 nm above each macro's lower
# edge, and the M4 tracks are at 12 nm plus multiples of 48 nm. A macro
# flush with the core's edge has its pins on tracks only where that edge
# is a multiple of 48 nm. At 1.08 um every pin fell between two tracks, and
# the router left 104 shorts at the macro edges. That holds for the north
# and south margins only. East and west, 1.08 um (20 sites) keeps the
# bank's die under the specification's 14,000 um2: with 2.16 um on all
# sides it came to 66.906 x 209.52 um, 14,018 um2.
export CFM_CORE_MARGIN_X    = 1.08
export CFM_CORE_MARGIN_Y    = 2.16

# Placement repair is allowed for at its growth on bank run 15's placement.
# Its 2,084 um2 of netlist cells and 286 um2 of scan flops placed as
# 2,396 um2, which is 1.2% of the netlist. The 5% allowed before left the
# placed bank at 51.08%, one group of rows too tall.
export CFM_REPAIR_GROWTH    = 0.012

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

# Repair meets slew on estimated wires. The scan enable's buffer tree then
# came out of extraction at up to 345 ps on SE pins, over the kit's 320 ps,
# so repair aims 20% under the limit, here and at global routing.
export SLEW_MARGIN            = 20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export CFM_SCAN_CHAINS        = 4
export POST_DETAIL_PLACE_TCL  = flow/post_place.tcl

# ==============================================================================
# Clock tree
# ==============================================================================
# Every stage reads this file, but it changes only clock wires, which are
# ideal until the tree is built.
export LAYER_PARASITICS_FILE  = flow/cfm_bank/rc.tcl

# The leaf drivers that the hook places are the tree's only sinks, so the
# builder is given the root net alone and builds nothing below them.
export PRE_CTS_TCL            = flow/cfm_bank/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                                -clk_nets clk -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cfm_bank/post_cts.tcl

# Hold inside a block read 4 to 6 ps worse in flat timing of its top than
# alone, so repair leaves 10 ps after the tree (raised at global routing).
export HOLD_SLACK_MARGIN      = 10

# ==============================================================================
# Global routing
# ==============================================================================
export SKIP_REPORT_METRICS  = 1
export PRE_GLOBAL_ROUTE_TCL = flow/cfm_bank/grt.tcl

# ==============================================================================
# Detailed routing
# ==============================================================================
# The kit's LEF has no antenna rules, so the antenna repair after routing
# runs with the flow's settings and finds nothing.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Vias onto the cells' M1 pins keep their M1 within the pin. Left free, the
# router's V1 pads stood out of the pins by 1 to 9 nm and left line ends
# closer to their neighbours than the kit's tip spacing (M1.S.2, M1.S.4 and
# M1.S.5 of its design rule manual), which the flow's deck does not judge:
# 5,053 such gaps on bank run 23, none on the same global route routed
# with this setting (metal spacing record 1).
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1

# ==============================================================================
# Fill and finishing
# ==============================================================================
# Decap cells put in after routing can break spacing to the wires, so the
# rows are filled with plain fillers only, of each threshold voltage, as
# the filler placement keeps implants apart. The platform appends decap
# cells of every threshold voltage to the list, hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ==============================================================================
# ECO
# ==============================================================================
# The repair on the routed bank's extraction keeps this much setup slack
# for the new routes of the nets it changes.
export CFM_ECO_SETUP_MARGIN = 15
