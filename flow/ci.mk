# ==============================================================================
# ci.mk
# Continuous integration and sign-off targets
# ==============================================================================
.PHONY: ci ci-bench ci-early-bank ci-early-top ci-top-plan ci-fourstate

CI_VIEWS   := build/cfm_bank_early
CI_TOP     := build/cfm_top_ci
CI_TOP_RES := $(CI_TOP)/results/asap7/cfm_top/base

# ------------------------------------------------------------------------------
# Every landing
# ------------------------------------------------------------------------------
ci: model ci-bench ci-flow ci-early-bank ci-early-top ci-top-plan ci-fourstate own-flat-timing-test own-metal-space-test

ci-bench:
	signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-bench

# The bank's early run reads the globally placed database that ci-flow made.
ci-early-bank: ci-flow
	signoff run signoff/cfm_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb -j 6 --out build/signoff/ci-early-bank

# The top is not placed in CI, so its early run reads the synthesized netlist,
# made on the placed bank's early views.
ci-early-top: $(CI_TOP_RES)/1_2_yosys.v $(CI_VIEWS)/cfm_bank_typical.lib
	signoff run signoff/cfm_top.toml --early $< -D bank_views=$(CI_VIEWS) -j 6 --out build/signoff/ci-early-top

# The top is floorplanned on the placed bank's abstract, which has the
# bank's final outline and pins, and held to its outline and pin plan.
ci-top-plan: $(CI_TOP_RES)/2_1_floorplan.odb
	$(CI_TOP_ORFS) run RUN_SCRIPT=scripts/check_top_plan.tcl RUN_LOG_NAME_STEM=ci_top_plan CFM_CHECK_ODB=$(abspath $<)

ci-fourstate:
	scripts/fourstate.sh

# ------------------------------------------------------------------------------
# Early views of the bank and synthesis of the top for CI
# ------------------------------------------------------------------------------
$(CI_VIEWS)/cfm_bank_%.lib: $(BANK_RESULTS)/3_3_place_gp.odb flow/cfm_bank/early_view.tcl
	$(call bank_run,flow/cfm_bank/early_view.tcl,early_view_$*,$<) CORNERS=$* CFM_VIEW_LIB=$(abspath $@) $(if $(filter typical,$*),$(BANK_TYPICAL))

$(CI_VIEWS)/cfm_bank.lef: $(BANK_RESULTS)/3_3_place_gp.odb flow/cfm_bank/early_view.tcl
	$(call bank_run,flow/cfm_bank/early_view.tcl,early_view_lef,$<) CFM_VIEW_LEF=$(abspath $@)

CI_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(CI_TOP) \
              $(TOP_SETTINGS) CFM_BANK_SLOW=$(CI_VIEWS)/cfm_bank_slow.lib CFM_BANK_FAST=$(CI_VIEWS)/cfm_bank_fast.lib \
              CFM_BANK_LEF=$(abspath $(CI_VIEWS)/cfm_bank.lef)

$(CI_TOP_RES)/1_2_yosys.v: $(CI_VIEWS)/cfm_bank_slow.lib $(CI_VIEWS)/cfm_bank_fast.lib
	$(CI_TOP_ORFS) $@

$(CI_TOP_RES)/2_1_floorplan.odb: $(CI_TOP_RES)/1_2_yosys.v $(CI_VIEWS)/cfm_bank.lef
	$(CI_TOP_ORFS) $@
