# ==============================================================================
# config.mk
# Flow settings of the top level
# ==============================================================================

# ==============================================================================
# Design and libraries
# ==============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = cfm_top
export DESIGN_NICKNAME = cfm_top

# flow/top.mk gives the sources (sign-off's list) and the bank's abstract.
ifeq ($(CFM_BANK_LEF),)
  $(error the top is built through flow/top.mk, which names its inputs)
endif

# The flow times both modes with scan_en and test_mode free, so shift paths
# get hold repair too. The mode files add case analysis for sign-off.
export SDC_FILE     = constraints/cfm_top_common.sdc
export CFM_SDC_FILE = $(abspath $(SDC_FILE))

# The first threshold voltage gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The bank is a hardened block with a view at each corner. The MA table
# macros have a typical view only, which both corners share.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CFM_BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CFM_BANK_SLOW)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CFM_BANK_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CFM_BANK_FAST)

# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export LAYER_PARASITICS_FILE = flow/top_rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================
# The bank's synthesis script serves the top: hierarchy kept, the clock gate
# wrapper on the ICG cell, and gates inferred for enable registers. The bank
# instances are black boxes of the bank's Liberty view.
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export CFM_CLOCK_GATE_MAP      = flow/cfm_clock_gate_icg.v
export CFM_GATE_MIN_FLOPS      = 4

# ==============================================================================
# Floorplan
# ==============================================================================
export PRE_FLOORPLAN_TCL = flow/top_die.tcl
export FOOTPRINT_TCL     = flow/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL    = flow/top_rows.tcl

export POST_FLOORPLAN_TCL = flow/scan_insert.tcl
export CFM_SCAN_ENABLE    = scan_en
export CFM_TEST_MODE      = test_mode

export PDN_TCL      = flow/top_pdn.tcl
export POST_PDN_TCL = flow/top_bumps.tcl

# ==============================================================================
# Placement
# ==============================================================================
# The placer's congestion estimate spreads each net over its bounding box,
# and most boxes cross banks, whose area offers the top M7 alone. It saw 38%
# of all tiles overflowed and inflated the spine's cells until placement
# diverged, so routability is judged by global routing instead.
#
# Timing-driven placement's repair only weights nets here. Buffering waits
# for the repair after global placement, which sees the guided registers in
# their places (top_guides.tcl).
#
# At a density of 0.55 the crossbar's 5,200 cells packed between the
# southern MA macros, and their wires overflowed the vertical tracks there
# by about 18,000 (top runs 17 and 18). The spine's cells fill a fifth of
# its free area, so a lower density costs no length.
export PLACE_DENSITY          = 0.40

# Repair on placement parasitics keeps 20% of the slew and capacitance
# limits in hand, as the bank's does. Without it, 218 of the 241 nets over
# the slew limit at release run 3's global route (2,602 of 2,639 pins) had
# been left between 80% and 100% of the limit on placement, and global
# routing takes the configuration fan-out's nets round the spine's middle
# at two to three times their estimated length.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = flow/top_pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = flow/top_global_place.tcl

# Repair puts buffers on straight Steiner segments, many of them over banks.
# Legalization must reach the nearest row from a bank's middle, 37 um across
# and 95 um along, where its default reach is 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1400 360}

# A site kept free on each side of every cell from detailed placement on,
# the tree's and the hold repair's legalization included, for pin access.
# Beside the AXI slave's register file, at half use, the rows still drew
# about 260 of the violations after pass 10 of release run 1's detailed route.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_DETAIL_PLACE_TCL = flow/top_place_repair.tcl

# ==============================================================================
# Clock tree
# ==============================================================================
# The hook puts a leaf driver at every cluster of registers and at each MA
# macro. The tree builder is given the root nets alone, so it balances the
# leaf drivers and the banks' clock pins, and builds nothing below them.
# After it, short branches get their missing levels and aclk is delayed to
# clk's mean arrival (top_post_cts.tcl).
export PRE_CTS_TCL            = flow/top_cts.tcl
#
# The clusters are of at most 10 sinks within 50 um. Left to choose, the
# builder took 10 on top runs 26 and 27 and 20 on run 28, whose tree hung
# two south-end leaves from buffers 589 and 655 um away in the spine's
# middle (hold at their registers -129 ps after repair); the tree check in
# top_post_cts.tcl now stops such a tree.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 50 \
                                -repair_clock_nets -dont_use_dummy_load \
                                -clk_nets {clk aclk} -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/top_post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# Setup margin of the repair after the tree, in ps. On top run 29 that
# repair ended at +0.06 ps on placement parasitics, the global route read
# -47.5 ps at SS, and on run 28 the spine's worst internal paths (scheduler
# to lane front ends) lost about 40 ps more from the global route to
# sign-off's extraction. The placement's repair keeps no margin.
export CFM_CTS_SETUP_MARGIN   = 50

# The flow passes the placement's legalization reach to no later stage.
export CFM_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Setup repair after the tree and at global route takes the worst 30% of
# the violating endpoints, as the placement repair did, to bound its time.
export TNS_END_PERCENT        = 30

# ==============================================================================
# Routing and finishing
# ==============================================================================
# Global route. The router stops with an error on any overflow, so that
# detailed routing starts only from an uncongested global route. The
# vertical layers keep less in reserve than the platform's, set in the hook
# (top_fastroute.tcl).
export PRE_GLOBAL_ROUTE_TCL    = flow/top_grt.tcl

# The router weighs each layer's resistance for the critical nets, and
# takes them up to M5 to M7 (12 to 19 ohm/um against 36 to 46 on M2 and
# M3). On the third try of top run 22's clock tree, the global route after
# its iterations read -1,495.6 ps without this and -28.3 ps with it (TNS
# -306.8 ps), in a session of its own on the same database.
export ENABLE_RESISTANCE_AWARE = 1

# The flow's repairs after global routing are left out. On run 19 setup
# repair ended where it began (-524.7 ps) and hold repair then looped on one
# scan input for over 20 minutes, so the last violations go to an ECO on the
# routed database. The hook buffers long nets only.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/top_grt_repair.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_REPORT_METRICS     = 1

# Detailed route. The kit's LEF has no antenna rules, so the repair after
# routing finds nothing, as on the bank. The router stops after 30 passes.
# Release run 2 reached no violation only in pass 20, the last that the
# limit of 20 then allowed (1, 1, 1, 0 in passes 17 to 20), so the limit
# leaves room; on top run 19 the passes after the eighth each took a few
# minutes and left the violations at the AXI slave where they were, so a
# route that stalls costs at most ten more such passes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 30

# The detailed route keeps signals 25 nm (the kit's tip-to-side spacing,
# Mx.S.2) from the short edges of the supply's via pads on M3, which the
# router's rules hold only to 18 nm: keep-outs stand beside those edges
# while it routes and are removed after it (top_pre_route.tcl and
# top_post_route.tcl). Without them top run 37 left 8,170 such gaps of
# 21 nm across the spine (metal spacing record 1).
export PRE_DETAIL_ROUTE_TCL      = flow/top_pre_route.tcl
export POST_DETAIL_ROUTE_TCL     = flow/top_post_route.tcl
export CFM_STACK_KEEPOUT_LAYERS  = M3
export CFM_STACK_KEEPOUT_SPACING = 0.025

# Vias onto the cells' M1 pins keep their M1 within the pin, as on the bank,
# whose V1 pads otherwise stood out of the pins and broke the kit's M1 tip
# spacing (metal spacing record 1).
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1

# Fill and finishing. Decap cells put in after routing can break spacing to
# the wires, so the rows take plain fillers of each threshold voltage. The
# platform appends decap cells to the list, hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export PRE_FINAL_REPORT_TCL = flow/top_final.tcl

# The GDS merge takes the bank's layout from its own run.
export ADDITIONAL_GDS = $(CFM_BANK_GDS)

# The routed top's last setup misses are repaired on its own extraction by
# swapping cells of the worst paths to SLVT (flow/top_eco_vt.tcl), which
# moves no pin and changes no wire. Sign-off reads the same extraction, so
# the swap keeps a margin of 5 ps.
export CFM_SWAP_SETUP_MARGIN = 5
