# ==============================================================================
# top.mk
# Physical flow of the top level by stage
# ==============================================================================
# Included by the project Makefile and run from the project's root.
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

TOP_WORK    := build/cfm_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/cfm_top/base
TOP_KEYS    := $(TOP_WORK)/keys
TOP_CONFIG  := flow/cfm_top/config.mk

# Sign-off's source list less the bank's own units: the bank's Liberty view
# gives the black box its ports. The package, the clock gate wrapper and the
# 256x128 wrapper serve the spine too.
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; \
  top = json.load(open("design.json"))["files"]; \
  bank = set(json.load(open("designs/cfm_bank.json"))["files"]); \
  shared = {"rtl/cfm_pkg.sv", "rtl/cfm_clock_gate.sv", "rtl/cfm_sram_256x128.sv"}; \
  print(" ".join(name for name in top if name not in bank - shared))')
TOP_SDC := constraints/cfm_top_common.sdc constraints/cfm_top_func.sdc constraints/cfm_top_shift.sdc

# The bank's abstract and its timing views, one corner each, from its own run
TOP_BANK_LEF  ?= build/cfm_bank/results/asap7/cfm_bank/base/cfm_bank.lef
TOP_BANK_SLOW ?= build/cfm_bank/views/cfm_bank_slow.lib
TOP_BANK_FAST ?= build/cfm_bank/views/cfm_bank_fast.lib
TOP_BANK_GDS  ?= build/cfm_bank/results/asap7/cfm_bank/base/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin. SDFH stays usable so that scan flops can be sized.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# Eight threads on every run, so that placement repeats exactly. Detailed
# routing takes most of a run, and eight threads fit its 38 GB.
TOP_SETTINGS = NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' VERILOG_FILES='$(TOP_RTL)' \
               CFM_BANK_LEF=$(TOP_BANK_LEF) CFM_BANK_SLOW=$(TOP_BANK_SLOW) CFM_BANK_FAST=$(TOP_BANK_FAST)

# The bank's GDS is read only by the GDS merge, whose key lists it.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) $(TOP_SETTINGS) CFM_BANK_GDS=$(TOP_BANK_GDS)

# ==============================================================================
# Content keys
# ==============================================================================
# A stage runs again only when the hash of its inputs changes: its files, its
# section of config.mk and the settings above. A key file is rewritten only
# when its content differs, so make's dates follow content.
top_section = awk -v want='$(1)' '/^\# =+$$/ && previous ~ /^\# [A-Z]/ && before ~ /^\# =+$$/ {title = substr(previous, 3)} title == want {print} {before = previous; previous = $$0}' $(TOP_CONFIG)

define top_key
	@mkdir -p $(TOP_KEYS)
	@{ cat $(2); $(call top_section,Design and libraries); $(call top_section,$(3)); echo "$(TOP_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

TOP_SYNTH_FILES     := flow/synth.tcl flow/cfm_clock_gate_icg.v $(TOP_BANK_SLOW)
TOP_FLOORPLAN_FILES := flow/top_rc.tcl flow/top_geometry.tcl flow/top_die.tcl flow/top_floorplan.tcl flow/top_rows.tcl \
                       flow/scan_insert.tcl flow/top_pdn.tcl flow/top_bumps.tcl \
                       $(TOP_BANK_LEF) $(TOP_BANK_SLOW) $(TOP_BANK_FAST)
TOP_PLACE_FILES     := flow/top_pre_global_place.tcl flow/top_scan_hold.tcl flow/top_gap_blockage.tcl \
                       flow/top_global_place.tcl flow/top_guides.tcl \
                       flow/top_scan_stitch.tcl flow/top_place_repair.tcl
TOP_CTS_FILES       := flow/post_cts.tcl flow/top_reach.tcl flow/top_cts.tcl flow/top_tree_rehang.tcl flow/top_tree_check.tcl flow/top_post_cts.tcl flow/top_port_clocks.tcl
TOP_ROUTE_FILES     := flow/top_reach.tcl flow/top_grt.tcl flow/top_fastroute.tcl flow/top_grt_repair.tcl \
                       flow/top_pre_route.tcl flow/top_post_route.tcl flow/eco_keepout.tcl
TOP_FINAL_FILES     := flow/top_final.tcl flow/top_eco_vt.tcl $(TOP_BANK_GDS)

$(TOP_KEYS)/synth.key: FORCE
	$(call top_key,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_FILES),Synthesis)

$(TOP_KEYS)/floorplan.key: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_key,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_FLOORPLAN_FILES),Floorplan)

$(TOP_KEYS)/place.key: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_key,$@,$(TOP_KEYS)/floorplan.key $(TOP_PLACE_FILES),Placement)

$(TOP_KEYS)/cts.key: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_key,$@,$(TOP_KEYS)/place.key $(TOP_CTS_FILES),Clock tree)

$(TOP_KEYS)/route.key: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_key,$@,$(TOP_KEYS)/cts.key $(TOP_ROUTE_FILES),Routing and finishing)

$(TOP_KEYS)/final.key: $(TOP_RESULTS)/5_route.odb FORCE
	$(call top_key,$@,$(TOP_KEYS)/route.key $(TOP_FINAL_FILES),Routing and finishing)

.PHONY: FORCE
FORCE:

# ==============================================================================
# Stages
# ==============================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final

top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_KEYS)/synth.key
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan.key
	$(TOP_ORFS) do-floorplan

# Sign-off's power sources, written with the floorplan's grid and committed
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_WORK)/cfm_top_bumps.toml signoff/cfm_top_bumps.toml

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_KEYS)/place.key
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts.key
	$(TOP_ORFS) do-cts

# Global routing fails on any overflow, so detailed routing starts only
# from a clean global route.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/route.key
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed top's last setup misses are repaired on its own extraction by
# swapping cells of the worst paths to SLVT (flow/top_eco_vt.tcl), which
# moves no pin and changes no wire, so the database needs no new route. The
# swap runs as the flow variant "swap", and its final database, parasitics,
# netlist and GDS then stand as the top's, as on the bank.
TOP_SWAP_RESULTS := $(TOP_WORK)/results/asap7/cfm_top/swap
TOP_FINAL_NAMES  := 6_final.odb 6_final.spef 6_final.v 6_final.def 6_final.sdc 6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_KEYS)/final.key
	rm -f $@
	$(TOP_ORFS) do-finish do-gds
	rm -rf $(TOP_SWAP_RESULTS)
	mkdir -p $(TOP_SWAP_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_SWAP_RESULTS)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_SWAP_RESULTS)/5_eco_start.spef
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_SWAP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_SWAP_RESULTS)/6_1_fill.sdc
	rm -f $@
	$(TOP_ORFS) FLOW_VARIANT=swap run RUN_SCRIPT=$(abspath flow/top_eco_vt.tcl) RUN_LOG_NAME_STEM=5_swap \
	  CFM_ECO_SPEF=$(abspath $(TOP_SWAP_RESULTS)/5_eco_start.spef) SETUP_SLACK_MARGIN='$$(CFM_SWAP_SETUP_MARGIN)'
	$(TOP_ORFS) FLOW_VARIANT=swap do-6_final.sdc do-6_report do-gds
	for name in $(TOP_FINAL_NAMES); do \
	  cp $(TOP_SWAP_RESULTS)/$$name $(TOP_RESULTS)/$$name || exit 1; \
	done

# The finished top, which sign-off, the hand-off and the own checks read
TOP_FINAL := $(TOP_RESULTS)


# Written on the way by the stages above
$(TOP_RESULTS)/4_1_cts_tree.odb: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.gds

# ==============================================================================
# Checks and records
# ==============================================================================
.PHONY: top-check top-plan-check top-image top-image-routed top-picture top-timing top-early top-congestion top-north top-lanes top-clock top-signoff

# Run an OpenROAD script in the flow's environment on one database.
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) CFM_CHECK_ODB=$(abspath $(3))

# The resets have no clock and are bounded by set_max_delay alone. In shift
# mode test_mode is released at the clock gates' test enables alone, which
# OpenSTA passes no clock through while it holds them at 1.
TOP_CHECK_EXCEPTIONS = CFM_CHECK_UNCLOCKED='rst_n aresetn'

top-check: $(TOP_RESULTS)/3_place.odb
	$(call top_run,flow/check_placed.tcl,check_func,$<) CFM_CHECK_SDC=constraints/cfm_top_func.sdc CFM_CHECK_LEGAL=1 \
	  $(TOP_CHECK_EXCEPTIONS)
	$(call top_run,flow/check_placed.tcl,check_shift,$<) CFM_CHECK_SDC=constraints/cfm_top_shift.sdc CFM_CHECK_LEGAL=1 \
	  $(TOP_CHECK_EXCEPTIONS) CFM_CHECK_GATE_TEST=test_mode

top-plan-check: $(TOP_RESULTS)/2_floorplan.odb
	$(call top_run,scripts/check_top_plan.tcl,check_top_plan,$<)

top-image: $(TOP_RESULTS)/3_place.odb
	$(call top_run,flow/top_image.tcl,save_image,$<) CFM_IMAGE=$(abspath runs/cfm_top_placed.png) CFM_IMAGE_WIDTH=300

top-timing: $(TOP_RESULTS)/3_place.odb
	$(call top_run,flow/report_timing.tcl,3_place_timing_func,$<) CFM_CHECK_SDC=constraints/cfm_top_func.sdc CFM_CHECK_TREE=0
	$(call top_run,flow/report_timing.tcl,3_place_timing_shift,$<) CFM_CHECK_SDC=constraints/cfm_top_shift.sdc CFM_CHECK_TREE=0

top-image-routed: $(TOP_FINAL)/6_final.odb
	$(call top_run,flow/top_routed_image.tcl,save_image_routed,$<) CFM_IMAGE=$(abspath runs/cfm_top_routed.png) CFM_IMAGE_WIDTH=300

# README picture from the merged GDS, or from another run's results:
# make top-picture TOP_PICTURE_RESULTS=<results folder> TOP_PICTURE=<png>
TOP_PICTURE_RESULTS ?= $(TOP_FINAL)
TOP_PICTURE         ?= runs/cfm_top_layout.png
TOP_MACRO_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

top-picture: $(TOP_PICTURE_RESULTS)/6_final.gds $(TOP_PICTURE_RESULTS)/6_final.def
	$(or $(PYTHON_EXE),$(PYTHON)) flow/top_picture.py $^ $(TOP_BANK_LEF) $(TOP_MACRO_LEFS) --out $(TOP_PICTURE)

# Clock arrival by register group, of the tree before repair or of a later
# stage (extracted at the final one): make top-clock TOP_CLOCK_STAGE=6_final
TOP_CLOCK_STAGE ?= 4_1_cts_tree

top-clock: $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb
	$(call top_run,flow/top_report_clock.tcl,$(TOP_CLOCK_STAGE)_clock,$<) CFM_CHECK_SDC=constraints/cfm_top_func.sdc \
	  CFM_CHECK_SPEF=$(abspath $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).spef)

# Global-route overflow by channel, strip and spine, of the database routed
# globally or of an earlier one: make top-congestion TOP_ROUTE_STAGE=4_cts
TOP_ROUTE_STAGE ?= 5_1_grt
TOP_CONGESTION_ITERATIONS ?= 30

top-congestion: $(TOP_RESULTS)/$(TOP_ROUTE_STAGE).odb
	$(call top_run,flow/top_report_congestion.tcl,$(TOP_ROUTE_STAGE)_congestion,$<) \
	  CFM_CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS)

# Cell density at the north end of the spine, by supply stack column, of
# the placed top or of a later stage: make top-north TOP_NORTH_STAGE=4_cts
TOP_NORTH_STAGE ?= 3_place

top-north: $(TOP_RESULTS)/$(TOP_NORTH_STAGE).odb
	$(call top_run,flow/top_report_north.tcl,$(TOP_NORTH_STAGE)_north,$<)

# Lane port slack in func mode, placed and routed
top-lanes: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb
	$(call top_run,flow/top_report_lanes.tcl,3_place_lanes,$<) CFM_CHECK_SDC=constraints/cfm_top_func.sdc CFM_CHECK_TREE=0
	$(call top_run,flow/top_report_lanes.tcl,6_final_lanes,$(TOP_RESULTS)/6_final.odb) CFM_CHECK_SDC=constraints/cfm_top_func.sdc \
	  CFM_CHECK_TREE=1 CFM_CHECK_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef)

# Sign-off of the finished top. Its power sources are the bumps, whose list
# the floorplan writes.
$(TOP_WORK)/cfm_top_bumps.toml: $(TOP_RESULTS)/2_floorplan.odb

top-signoff: $(TOP_FINAL)/6_final.gds $(TOP_WORK)/cfm_top_bumps.toml
	signoff run signoff/cfm_top.toml -j 6 --out build/signoff/cfm_top

# Constraints of both modes on the synthesized netlist, as CI runs them
top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/cfm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

