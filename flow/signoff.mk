# ==============================================================================
# signoff.mk
# Sign-off of every level and the project's own checks
# ==============================================================================
.PHONY: signoff own-flat-timing own-flat-timing-test own-boundary-skew own-slvt-share own-channel-widths \
        own-bank-utilization own-bank-latency own-bank-latency-netlist own-metal-space-test

OWN         ?= build/own_checks
OWN_SUMMARY ?= $(OWN)/summary.txt

# Run a step, log it under OWN and add its outcome to the summary.
record = scripts/record_check.sh $(OWN_SUMMARY) $(1) $(OWN)/$(2).log

# ==============================================================================
# Every level, then the own checks
# ==============================================================================
# Every step runs even when an earlier one fails. The summary decides the
# exit status at the end. Steps that share no input run side by side: the
# bank's sign-off and the checks of the RTL and of the bank beside the top's
# build, and the checks of the top's own databases beside its sign-off. The
# flat timing, the boundary skew and the latency read what the sign-off runs
# wrote, so they come last. A step's line joins the summary when it ends.
signoff: OWN_SUMMARY = $(OWN)/signoff_summary.txt
signoff:
	@mkdir -p $(OWN) && rm -f $(OWN_SUMMARY)
	-$(call record,bank-build,bank_build) $(MAKE) --no-print-directory bank-final bank-views
	-{ $(call record,bank-signoff,bank_signoff) signoff run signoff/cfm_bank.toml -j 6 --out build/signoff/cfm_bank; \
	   $(MAKE) --no-print-directory own-bank-utilization OWN_SUMMARY=$(OWN_SUMMARY); \
	   $(call record,scan-flush-bank,scan_flush_bank) scripts/scan_flush.sh bank; \
	   $(MAKE) --no-print-directory own-metal-space-test OWN_SUMMARY=$(OWN_SUMMARY); \
	   $(call record,fourstate,fourstate) scripts/fourstate.sh; } & \
	 $(call record,top-build,top_build) $(MAKE) --no-print-directory top-final; \
	 wait
	-{ $(call record,top-signoff,top_signoff) signoff run signoff/cfm_top.toml -j 6 --out build/signoff/cfm_top; } & \
	 $(MAKE) --no-print-directory own-slvt-share OWN_SUMMARY=$(OWN_SUMMARY); \
	 $(MAKE) --no-print-directory own-channel-widths OWN_SUMMARY=$(OWN_SUMMARY); \
	 $(call record,scan-flush-top,scan_flush_top) scripts/scan_flush.sh top; \
	 wait
	-$(MAKE) --no-print-directory own-flat-timing OWN_SUMMARY=$(OWN_SUMMARY)
	-$(MAKE) --no-print-directory own-boundary-skew OWN_SUMMARY=$(OWN_SUMMARY)
	-$(MAKE) --no-print-directory own-bank-latency OWN_SUMMARY=$(OWN_SUMMARY)
	-$(MAKE) --no-print-directory own-bank-latency-netlist OWN_SUMMARY=$(OWN_SUMMARY) LATENCY_NETLIST_RUN='make signoff'
	scripts/record_check.sh $(OWN_SUMMARY)

# ==============================================================================
# Flat timing across both levels
# ==============================================================================
# Both levels come from their own sign-off runs: the netlist that signoff
# wrote and its extraction at each corner (SS at slow, FF at fast).
FLAT_TOP_NETLIST  ?= build/signoff/cfm_top/layout/final.v
FLAT_TOP_SPEF_SS  ?= build/signoff/cfm_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF  ?= build/signoff/cfm_top/parasitics/FF.spef
FLAT_BANK_NETLIST ?= build/signoff/cfm_bank/layout/final.v
FLAT_BANK_SPEF_SS ?= build/signoff/cfm_bank/parasitics/SS.spef
FLAT_BANK_SPEF_FF ?= build/signoff/cfm_bank/parasitics/FF.spef
FLAT_TREE         ?= 1

# Drivers without parasitics allowed in a session
FLAT_UNANNOTATED  ?= 0

# Largest offset in ps between the mean clock arrival at a bank's port
# registers and at the spine registers facing them. Both levels' port
# budgets count the 8 ps hold uncertainty, so only that much is spare.
SKEW_LIMIT ?= 8

# The platform's Liberty for a corner, as the flow lists it, and the SRAMs'
platform_libs = $(shell $(BANK_ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[^:]*: //')

# Environment of one sta session: mode, corner (slow or fast), RC corner
flat_env = CFM_FLAT_DESIGN=cfm_top CFM_FLAT_MODE=$(1) CFM_FLAT_CORNER=$(2) \
           CFM_FLAT_LIBS="$(call platform_libs,$(if $(filter slow,$(2)),WC,BC))" \
           CFM_FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)" \
           CFM_FLAT_SPEF="$(FLAT_TOP_SPEF_$(3))" CFM_FLAT_BLOCK_SPEF="$(FLAT_BANK_SPEF_$(3))" \
           CFM_FLAT_BLOCKS="$(foreach bank,0 1 2 3 4 5 6 7,u_bank_$(bank))" \
           CFM_FLAT_SDC=constraints/cfm_top_$(1).sdc CFM_FLAT_TREE=$(FLAT_TREE) \
           CFM_FLAT_TYPICAL_ONLY=fakeram_256x64 CFM_FLAT_CLOCKS="clk aclk" CFM_FLAT_RELEASE=test_mode \
           CFM_FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED) CFM_SKEW_LIMIT=$(SKEW_LIMIT)
flat_sta = sta -no_init -exit scripts/flat_timing.tcl
skew_sta = sta -no_init -exit scripts/boundary_skew.tcl

# One session for each mode and corner; all run, and any miss fails the target.
own-flat-timing:
	status=0; \
	$(call record,flat-timing-func-slow,flat_timing/func_slow) env $(call flat_env,func,slow,SS) $(flat_sta) || status=1; \
	$(call record,flat-timing-func-fast,flat_timing/func_fast) env $(call flat_env,func,fast,FF) $(flat_sta) || status=1; \
	$(call record,flat-timing-shift-slow,flat_timing/shift_slow) env $(call flat_env,shift,slow,SS) $(flat_sta) || status=1; \
	$(call record,flat-timing-shift-fast,flat_timing/shift_fast) env $(call flat_env,shift,fast,FF) $(flat_sta) || status=1; \
	exit $$status

# A hand-written clock gate held open in shift mode, timed with the release
# and failed without it. It takes a few seconds.
own-flat-timing-test:
	$(call record,flat-timing-test,flat_timing_test/run) scripts/flat_timing_test.sh $(OWN)/flat_timing_test

# Skew is taken in func mode, where the clock gates follow their enables.
own-boundary-skew:
	status=0; \
	$(call record,boundary-skew-slow,boundary_skew/slow) env $(call flat_env,func,slow,SS) $(skew_sta) || status=1; \
	$(call record,boundary-skew-fast,boundary_skew/fast) env $(call flat_env,func,fast,FF) $(skew_sta) || status=1; \
	exit $$status

# ==============================================================================
# Targets of the requirements
# ==============================================================================
SLVT_TOP_ODB  ?= $(TOP_FINAL)/6_final.odb
SLVT_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
CHANNEL_ODB   ?= $(TOP_FINAL)/6_final.odb
UTIL_ODB      ?= $(BANK_RESULTS)/3_place.odb
LATENCY_LOG   ?= build/signoff/cfm_top/bench/run.test=latency.log

own_openroad = openroad -no_init -threads 1 -exit

own-slvt-share:
	$(call record,slvt-share,slvt_share) env CFM_SLVT_LIMIT=28 CFM_SLVT_TOP_ODB=$(SLVT_TOP_ODB) \
	  CFM_SLVT_BANK_ODB=$(SLVT_BANK_ODB) $(own_openroad) scripts/slvt_share.tcl

own-channel-widths:
	$(call record,channel-widths,channel_widths) env CFM_CHANNEL_LIMIT=12 CFM_CHANNEL_ODB=$(CHANNEL_ODB) \
	  $(own_openroad) scripts/channel_widths.tcl

own-bank-utilization:
	$(call record,bank-utilization,bank_utilization) env CFM_UTIL_TARGET=52 CFM_UTIL_ROW_GROUP=8 \
	  CFM_UTIL_ODB=$(UTIL_ODB) $(own_openroad) scripts/bank_utilization.tcl

own-bank-latency:
	$(call record,bank-latency,bank_latency) $(PYTHON) scripts/bank_latency.py '$(LATENCY_LOG)' \
	  --out $(OWN)/latency/bank_latency.rst --copy runs/bank_latency.rst

# The same run on the routed netlists of both levels. The table names the
# commit that it is given, and the commit of the checkout by default.
LATENCY_TOP_NETLIST    ?= $(TOP_FINAL)/6_final.v
LATENCY_BANK_NETLIST   ?= $(BANK_RESULTS)/6_final.v
LATENCY_NETLIST_OUT    ?= build/latency_netlist
LATENCY_NETLIST_COMMIT ?= $(shell git describe --always --dirty --abbrev=7 2> /dev/null)
LATENCY_NETLIST_RUN    ?=
LATENCY_NETLIST_COPY   ?= runs/bank_latency_netlist.rst

own-bank-latency-netlist:
	status=0; \
	$(call record,bank-latency-netlist-run,bank_latency_netlist_run) env TOP_NETLIST='$(LATENCY_TOP_NETLIST)' \
	  BANK_NETLIST='$(LATENCY_BANK_NETLIST)' LATENCY_NETLIST_OUT='$(LATENCY_NETLIST_OUT)' \
	  scripts/latency_netlist.sh || status=1; \
	$(call record,bank-latency-netlist,bank_latency_netlist) $(PYTHON) scripts/bank_latency.py \
	  '$(LATENCY_NETLIST_OUT)/run.test=latency.log' --netlist '$(LATENCY_TOP_NETLIST)' \
	  --netlist '$(LATENCY_BANK_NETLIST)' --commit '$(LATENCY_NETLIST_COMMIT)' --run '$(LATENCY_NETLIST_RUN)' \
	  --out $(OWN)/latency/bank_latency_netlist.rst --copy '$(LATENCY_NETLIST_COPY)' || status=1; \
	exit $$status

# ==============================================================================
# Metal spacing by edge length over the whole layout
# ==============================================================================
# The kit's deck drops each M1 to M3 spacing marker that touches an edge
# of another length class. scripts/metal_space.drc holds every shape of the
# GDS to the design rule manual's spacing by edge length (its header gives
# the rules); sign-off runs it on the whole layout of each level as its own
# deck ([decks] own in signoff/cfm_bank.toml and cfm_top_common.toml).
# scripts/metal_space.py runs it alone on one GDS and counts its markers.
# Drawn layouts: one that meets every rule passes, one with a gap for each
# rule fails with exactly those markers, and a missing layout fails.
own-metal-space-test:
	$(call record,metal-space-test,metal_space_test/run) $(or $(PYTHON_EXE),$(PYTHON)) scripts/metal_space_test.py \
	  $(OWN)/metal_space_test
