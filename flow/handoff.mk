# ==============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ==============================================================================
# Included by the project Makefile and run from the project's root.
.PHONY: handoff handoff-top handoff-bank handoff-check handoff-budget

HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF)/work
HANDOFF_THREADS ?= 2

# ==============================================================================
# Sources
# ==============================================================================
# Each level's routed database and layout from its flow, and the parasitics
# that sign-off extracted from it at each corner.
HANDOFF_TOP_ODB         ?= $(TOP_FINAL)/6_final.odb
HANDOFF_TOP_GDS         ?= $(TOP_FINAL)/6_final.gds
HANDOFF_TOP_NETLIST     ?= $(TOP_FINAL)/6_final.v
HANDOFF_TOP_PARASITICS  ?= build/signoff/cfm_top/parasitics

HANDOFF_BANK_RESULTS    ?= $(BANK_RESULTS)
HANDOFF_BANK_VIEWS      ?= $(BANK_VIEWS)
HANDOFF_BANK_PARASITICS ?= build/signoff/cfm_bank/parasitics

# Liberty corner and the extraction that goes with it
HANDOFF_CORNERS := slow typical fast
HANDOFF_RC      := SS TT FF
rc_slow    := SS
rc_typical := TT
rc_fast    := FF

HANDOFF_MODES := func shift

HANDOFF_TOP  := $(HANDOFF)/cfm_top
HANDOFF_BANK := $(HANDOFF)/cfm_bank

# ==============================================================================
# Views
# ==============================================================================
define level_files
$(HANDOFF)/$(1)/$(1).gds \
$(HANDOFF)/$(1)/$(1).lef \
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
$(HANDOFF)/$(1)/$(1).v \
$(foreach rc,$(HANDOFF_RC),$(HANDOFF)/$(1)/$(1)_$(rc).spef) \
$(foreach mode,common $(HANDOFF_MODES),$(HANDOFF)/$(1)/sdc/$(1)_$(mode).sdc)
endef

HANDOFF_TOP_FILES  := $(call level_files,cfm_top)
HANDOFF_BANK_FILES := $(call level_files,cfm_bank)

handoff: handoff-top handoff-bank handoff-budget
handoff-top: $(HANDOFF_TOP_FILES)
handoff-bank: $(HANDOFF_BANK_FILES)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
# The top's flow environment, with the bank's views of the same release and
# a work folder of its own, so that nothing under the top's build changes.
HANDOFF_BANK_LEF = $(abspath $(HANDOFF_BANK_RESULTS)/cfm_bank.lef)
HANDOFF_BANK_LIB = $(abspath $(HANDOFF_BANK_VIEWS)/cfm_bank_$(1).lib)

HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(HANDOFF_WORK)/cfm_top) \
               NUM_CORES=$(HANDOFF_THREADS) VERILOG_FILES='$(TOP_RTL)' \
               CFM_BANK_LEF=$(HANDOFF_BANK_LEF) CFM_BANK_GDS=$(abspath $(HANDOFF_BANK_RESULTS)/6_final.gds) \
               CFM_BANK_SLOW=$(call HANDOFF_BANK_LIB,slow) CFM_BANK_FAST=$(call HANDOFF_BANK_LIB,fast)

handoff_top_run = $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/top_views.tcl) RUN_LOG_NAME_STEM=$(1) \
                  CFM_CHECK_ODB=$(abspath $(HANDOFF_TOP_ODB))

# The flow loads slow and fast only, so the typical corner's list is given here.
HANDOFF_TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(call HANDOFF_BANK_LIB,typical)'

$(HANDOFF_TOP)/cfm_top.lef: $(HANDOFF_TOP_ODB) flow/top_views.tcl
	$(call handoff_top_run,views_lef) CFM_VIEW_LEF=$(abspath $@)

$(HANDOFF_TOP)/cfm_top_slow.lib:    $(HANDOFF_TOP_PARASITICS)/SS.spef
$(HANDOFF_TOP)/cfm_top_typical.lib: $(HANDOFF_TOP_PARASITICS)/TT.spef
$(HANDOFF_TOP)/cfm_top_fast.lib:    $(HANDOFF_TOP_PARASITICS)/FF.spef

$(HANDOFF_TOP)/cfm_top_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_VIEWS)/cfm_bank_%.lib flow/top_views.tcl $(TOP_SDC)
	$(call handoff_top_run,views_$*) CORNERS=$* CFM_VIEW_LIB=$(abspath $@) \
	  CFM_CHECK_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS)/$(rc_$*).spef) $(if $(filter typical,$*),$(HANDOFF_TOP_TYPICAL))

# The flow's final GDS already holds the bank's layout, merged through
# ADDITIONAL_GDS.
$(HANDOFF_TOP)/cfm_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cfm_top.v: $(HANDOFF_TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cfm_top_%.spef: $(HANDOFF_TOP_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Bank partition
# ------------------------------------------------------------------------------
# The bank's abstract and timing views are those that its own flow wrote
# for the top (make bank-views).
$(HANDOFF_BANK)/cfm_bank.lef: $(HANDOFF_BANK_RESULTS)/cfm_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/cfm_bank_%.lib: $(HANDOFF_BANK_VIEWS)/cfm_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/cfm_bank.gds: $(HANDOFF_BANK_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/cfm_bank.v: $(HANDOFF_BANK_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/cfm_bank_%.spef: $(HANDOFF_BANK_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================================
# Partition budget
# ==============================================================================
# The bank's port budget, group by group, from flat timing across both
# levels in each mode at SS and at FF (flat_env in signoff.mk).
HANDOFF_BUDGET := $(HANDOFF_BANK)/budget
HANDOFF_FLAT   := $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) scripts/partition_budget.tcl scripts/flat_read.tcl \
                  $(TOP_SDC) $(BANK_SDC)

budget_sta = env $(call flat_env,$(1),$(2),$(3)) CFM_BUDGET_SDC=constraints/cfm_bank_common.sdc \
             sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/partition_budget.tcl > $@.log 2>&1 \
             || { tail -n 20 $@.log; exit 1; }

handoff-budget: $(foreach mode,$(HANDOFF_MODES),$(foreach rc,SS FF,$(HANDOFF_BUDGET)/$(mode)_$(rc).txt))

$(HANDOFF_BUDGET)/%_SS.txt: $(HANDOFF_FLAT) $(FLAT_TOP_SPEF_SS) $(FLAT_BANK_SPEF_SS)
	@mkdir -p $(@D)
	$(call budget_sta,$*,slow,SS)
	grep -E '^(BUDGET|RESULT|problem)' $@.log > $@

$(HANDOFF_BUDGET)/%_FF.txt: $(HANDOFF_FLAT) $(FLAT_TOP_SPEF_FF) $(FLAT_BANK_SPEF_FF)
	@mkdir -p $(@D)
	$(call budget_sta,$*,fast,FF)
	grep -E '^(BUDGET|RESULT|problem)' $@.log > $@

# ==============================================================================
# Read-back
# ==============================================================================
# Every view is read once by the tool that chip integration will use, and
# any missing or unreadable view, or a missing bank instance, fails.
HANDOFF_READBACK ?= $(HANDOFF)/readback.txt

handoff-check:
	HANDOFF_CELL_LIBS="$(call platform_libs,WC)" scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_READBACK)
