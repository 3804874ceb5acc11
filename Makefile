# ==============================================================================
# Makefile
# Reference model, bench and physical flow by level and stage
# ==============================================================================
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := bank-place

.PHONY: FORCE
FORCE:

# ==============================================================================
# Reference model and bench
# ==============================================================================
.PHONY: model bench

model:
	$(PYTHON) model/selftest.py

bench:
	signoff run signoff/cfm_top.toml --only lock,design,bench -j 6 --out build/signoff/bench

# ==============================================================================
# Bank partition
# ==============================================================================
BANK_WORK    := build/cfm_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/cfm_bank/base
BANK_KEYS    := $(BANK_WORK)/keys
BANK_CONFIG  := flow/cfm_bank/config.mk

BANK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/cfm_bank.json"))["files"]))')
BANK_SDC := constraints/cfm_bank_common.sdc constraints/cfm_bank_func.sdc constraints/cfm_bank_shift.sdc

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin. SDFH stays usable so that scan flops can be sized.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# Six threads on every run, so that placement repeats exactly.
BANK_SETTINGS := NUM_CORES=6 DONT_USE_CELLS='$(BANK_DONT_USE)' VERILOG_FILES='$(BANK_RTL)'

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) $(BANK_SETTINGS)

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs changes: its files, its
# section of config.mk and the settings above. A key file is rewritten only
# when its content differs, so make's dates follow content.
section = awk -v want='$(1)' '/^\# =+$$/ && previous ~ /^\# [A-Z]/ && before ~ /^\# =+$$/ {title = substr(previous, 3)} title == want {print} {before = previous; previous = $$0}' $(BANK_CONFIG)

define write_key
	@mkdir -p $(BANK_KEYS)
	@{ cat $(2); $(call section,Design and libraries); $(call section,$(3)); echo "$(BANK_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

BANK_SYNTH_FILES     := flow/synth.tcl flow/cfm_clock_gate_icg.v
BANK_FLOORPLAN_FILES := flow/cfm_bank/outline.tcl flow/scan_insert.tcl flow/cfm_bank/macros.tcl \
                        flow/cfm_bank/pins.tcl flow/cfm_bank/pdn.tcl
BANK_PLACE_FILES     := flow/scan_stitch.tcl flow/post_place.tcl
BANK_CTS_FILES       := flow/cfm_bank/rc.tcl flow/cfm_bank/cts.tcl flow/cfm_bank/post_cts.tcl flow/post_cts.tcl
BANK_GRT_FILES       := flow/cfm_bank/grt.tcl

$(BANK_KEYS)/synth.key: FORCE
	$(call write_key,$@,$(BANK_RTL) $(BANK_SDC) $(BANK_SYNTH_FILES),Synthesis)

$(BANK_KEYS)/floorplan.key: $(BANK_RESULTS)/1_synth.odb FORCE
	$(call write_key,$@,$(BANK_RESULTS)/1_2_yosys.v $(BANK_SDC) $(BANK_FLOORPLAN_FILES),Floorplan)

$(BANK_KEYS)/place.key: $(BANK_RESULTS)/2_floorplan.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/floorplan.key $(BANK_PLACE_FILES),Placement)

$(BANK_KEYS)/cts.key: $(BANK_RESULTS)/3_place.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/place.key $(BANK_CTS_FILES),Clock tree)

$(BANK_KEYS)/grt.key: $(BANK_RESULTS)/4_cts.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/cts.key $(BANK_GRT_FILES),Global routing)

$(BANK_KEYS)/route.key: $(BANK_RESULTS)/5_1_grt.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/grt.key,Detailed routing)

$(BANK_KEYS)/fill.key: $(BANK_RESULTS)/5_2_route.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/route.key,Fill and finishing)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final

bank-synth:     $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place:     $(BANK_RESULTS)/3_place.odb
bank-cts:       $(BANK_RESULTS)/4_cts.odb
bank-grt:       $(BANK_RESULTS)/5_1_grt.odb
bank-route:     $(BANK_RESULTS)/5_route.odb
bank-final:     $(BANK_RESULTS)/6_final.gds

$(BANK_RESULTS)/1_synth.odb: $(BANK_KEYS)/synth.key
	$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_KEYS)/floorplan.key
	$(BANK_ORFS) do-floorplan

$(BANK_RESULTS)/3_3_place_gp.odb: $(BANK_KEYS)/place.key
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BANK_RESULTS)/4_cts.odb: $(BANK_KEYS)/cts.key
	$(BANK_ORFS) do-cts

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_KEYS)/grt.key
	$(BANK_ORFS) do-5_1_grt

$(BANK_RESULTS)/5_2_route.odb: $(BANK_KEYS)/route.key
	$(BANK_ORFS) do-5_2_route

$(BANK_RESULTS)/5_route.odb: $(BANK_KEYS)/fill.key
	$(BANK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The routed bank's last setup misses are repaired on its own extraction by
# swapping cells to a faster threshold voltage (flow/eco_vt.tcl), which
# moves no pin and changes no wire, so the database needs no new route. The
# swap runs as the flow variant "eco", and its final database, parasitics
# and GDS then stand as the bank's. Sign-off reads the same extraction as
# the flow, so the swap keeps a setup margin (config.mk, ECO).
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/cfm_bank/eco
BANK_ECO_FILES   := flow/eco_vt.tcl
BANK_FINAL_FILES := 6_final.odb 6_final.spef 6_final.v 6_final.def 6_final.sdc 6_final.gds

$(BANK_KEYS)/eco.key: $(BANK_RESULTS)/5_route.odb FORCE
	$(call write_key,$@,$(BANK_KEYS)/fill.key $(BANK_ECO_FILES),ECO)

$(BANK_RESULTS)/6_final.gds: $(BANK_KEYS)/eco.key
	rm -f $@
	$(BANK_ORFS) do-finish do-gds
	rm -rf $(BANK_ECO_RESULTS)
	mkdir -p $(BANK_ECO_RESULTS)
	cp $(BANK_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/5_eco_start.odb
	cp $(BANK_RESULTS)/6_final.spef $(BANK_ECO_RESULTS)/5_eco_start.spef
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/5_route.sdc
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/6_1_fill.sdc
	rm -f $@
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  CFM_ECO_SPEF=$(abspath $(BANK_ECO_RESULTS)/5_eco_start.spef) SETUP_SLACK_MARGIN='$$(CFM_ECO_SETUP_MARGIN)'
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	for name in $(BANK_FINAL_FILES); do \
	  cp $(BANK_ECO_RESULTS)/$$name $(BANK_RESULTS)/$$name || exit 1; \
	done

# The final database and its parasitics come with the GDS.
$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef: $(BANK_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The top reads the abstract and one Liberty view a corner, each written in
# a session of its own from the routed bank and its extracted parasitics.
BANK_VIEWS    := $(BANK_WORK)/views
BANK_CORNERS  := slow typical fast
BANK_LIBS     := $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/cfm_bank_$(corner).lib)
BANK_VIEW_RUN  = $(call bank_run,flow/cfm_bank/views.tcl,$(1),$(BANK_RESULTS)/6_final.odb) \
                 CFM_CHECK_SPEF=$(abspath $(BANK_RESULTS)/6_final.spef)

# The flow loads slow and fast only, so the typical corner's list is given here.
BANK_TYPICAL := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: bank-views
bank-views: $(BANK_RESULTS)/cfm_bank.lef $(BANK_LIBS)

$(BANK_RESULTS)/cfm_bank.lef: $(BANK_RESULTS)/6_final.gds flow/cfm_bank/views.tcl
	$(call BANK_VIEW_RUN,views_lef) CFM_VIEW_LEF=$(abspath $@)

$(BANK_VIEWS)/cfm_bank_%.lib: $(BANK_RESULTS)/6_final.gds flow/cfm_bank/views.tcl $(BANK_SDC)
	$(call BANK_VIEW_RUN,views_$*) CORNERS=$* CFM_VIEW_LIB=$(abspath $@) $(if $(filter typical,$*),$(BANK_TYPICAL))

# ------------------------------------------------------------------------------
# Checks and records
# ------------------------------------------------------------------------------
.PHONY: ci-flow bank-check bank-image bank-image-routed bank-timing bank-clock bank-congestion

# Run an OpenROAD script in the flow's environment on one database.
bank_run = $(BANK_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) CFM_CHECK_ODB=$(abspath $(3))

ci-flow: $(BANK_RESULTS)/3_3_place_gp.odb
	$(call bank_run,flow/check_placed.tcl,ci_check_common,$<) CFM_CHECK_SDC=constraints/cfm_bank_common.sdc
	$(call bank_run,flow/check_placed.tcl,ci_check_func,$<) CFM_CHECK_SDC=constraints/cfm_bank_func.sdc
	$(call bank_run,flow/check_placed.tcl,ci_check_shift,$<) CFM_CHECK_SDC=constraints/cfm_bank_shift.sdc CFM_CHECK_FREE=test_mode
	$(call bank_run,scripts/check_plan.tcl,ci_check_plan,$<)

bank-check: $(BANK_RESULTS)/3_place.odb
	$(call bank_run,flow/check_placed.tcl,check_func,$<) CFM_CHECK_SDC=constraints/cfm_bank_func.sdc CFM_CHECK_LEGAL=1
	$(call bank_run,flow/check_placed.tcl,check_shift,$<) CFM_CHECK_SDC=constraints/cfm_bank_shift.sdc CFM_CHECK_LEGAL=1 CFM_CHECK_FREE=test_mode
	$(call bank_run,scripts/check_plan.tcl,check_plan,$<)

bank-image: $(BANK_RESULTS)/3_place.odb
	$(call bank_run,flow/save_image.tcl,save_image,$<) CFM_IMAGE=$(abspath runs/cfm_bank_placed.png) CFM_IMAGE_WIDTH=360

bank-image-routed: $(BANK_RESULTS)/6_final.odb
	$(call bank_run,flow/cfm_bank/routed_image.tcl,save_image_routed,$<) CFM_IMAGE=$(abspath runs/cfm_bank_routed.png) CFM_IMAGE_WIDTH=360

# Timing of the placed bank, or of a later stage: make bank-timing BANK_STAGE=4_cts
BANK_STAGE ?= 3_place
BANK_TREE  := $(if $(filter 3_% 2_%,$(BANK_STAGE)),0,1)

# Latency by register group and skew once the tree is built, from extracted
# parasitics at the final stage
bank-clock: $(BANK_RESULTS)/$(BANK_STAGE).odb
	$(call bank_run,flow/cfm_bank/report_clock.tcl,$(BANK_STAGE)_clock,$<) CFM_CHECK_SDC=constraints/cfm_bank_func.sdc \
	  CFM_CHECK_SPEF=$(abspath $(BANK_RESULTS)/$(BANK_STAGE).spef)

# Global-route overflow by channel
bank-congestion: $(BANK_RESULTS)/5_1_grt.odb
	$(call bank_run,flow/cfm_bank/report_congestion.tcl,5_1_grt_congestion,$<)

bank-timing: $(BANK_RESULTS)/$(BANK_STAGE).odb
	$(call bank_run,flow/report_timing.tcl,$(BANK_STAGE)_timing_func,$<) CFM_CHECK_SDC=constraints/cfm_bank_func.sdc CFM_CHECK_TREE=$(BANK_TREE) \
	  CFM_CHECK_SPEF=$(abspath $(BANK_RESULTS)/$(BANK_STAGE).spef)
	$(call bank_run,flow/report_timing.tcl,$(BANK_STAGE)_timing_shift,$<) CFM_CHECK_SDC=constraints/cfm_bank_shift.sdc CFM_CHECK_TREE=$(BANK_TREE) CFM_CHECK_FREE=test_mode \
	  CFM_CHECK_SPEF=$(abspath $(BANK_RESULTS)/$(BANK_STAGE).spef)

# ==============================================================================
# Top level
# ==============================================================================
-include flow/top.mk
-include flow/ci.mk
-include flow/scan.mk
-include flow/signoff.mk
-include flow/handoff.mk
