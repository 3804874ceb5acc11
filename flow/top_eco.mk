# ==============================================================================
# top_eco.mk
# ECO rounds on the routed top of the frozen RTL, kept outside the build
# ==============================================================================
# These rounds took the routed top of the RTL without the lane ready mend,
# patched its netlist with eco/cfm_lane_front.patch, repaired and routed
# what changed, swapped threshold voltages and routed again the signals
# left beside the supply. The mend is now in rtl/ and the top's own flow
# keeps the supply pads' spacing, so the Makefile does not include this
# file and neither the build nor CI runs it. It runs as committed at
# f5cdc5e, where flow/top.mk held it, with signoff/cfm_top_eco.toml as its
# sign-off.
#
# The ECO round works on the routed top's database: it patches the netlist where the ECO's RTL differs
# (flow/eco_lane_ready.tcl), drops the wires of the nets that the last
# detailed route left in violation, repairs on the extracted parasitics,
# routes what changed and finishes as the flow variant "eco". The ECO's RTL
# is a copy of rtl/ with the patches in eco/ applied. It is synthesized into
# the variant, and the ECO's sign-off (signoff/cfm_top_eco.toml) proves the
# final netlist equal to it. The flow's own extraction (6_final.spef, from
# the kit's extraction rules) was the same file as sign-off's parasitics at
# SS and at FF, but for its header, on release run 2.
include flow/cfm_top/eco.mk

TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/cfm_top/eco
TOP_ECO_COPY    := $(TOP_WORK)/eco_rtl
TOP_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TOP_ECO_RTL     := $(patsubst rtl/%,$(TOP_ECO_COPY)/rtl/%,$(TOP_RTL))
TOP_ECO_FILES   := flow/cfm_top/eco.mk flow/eco.tcl flow/eco_route.tcl flow/eco_keepout.tcl flow/stack_nets.py \
                   flow/eco_lane_ready.tcl flow/top_reach.tcl \
                   $(TOP_ECO_PATCHES)

# The ECO's second round swaps the cells of the worst paths to a faster
# threshold voltage on the extraction of the first round's route
# (flow/top_eco_vt.tcl, as on the bank), which moves no pin and changes no wire.
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/cfm_top/eco2
TOP_ECO2_FILES   := flow/top_eco_vt.tcl

# The third round routes again each signal that the first round's route
# left closer to the supply than its layer's spacing, with a keep-out over
# the gap (flow/top_eco_keepout.tcl), in at most CFM_ECO_KEEPOUT_ROUNDS
# rounds of the detailed router. It starts from the second round's
# database and the first round's route report.
TOP_ECO3_RESULTS := $(TOP_WORK)/results/asap7/cfm_top/eco3
TOP_ECO3_FILES   := flow/cfm_top/eco.mk flow/top_eco_keepout.tcl flow/eco_keepout.tcl
CFM_ECO_KEEPOUT_ROUNDS := 2

.PHONY: top-eco top-eco2 top-eco3 top-eco-rtl
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
top-eco2: $(TOP_ECO2_RESULTS)/6_final.gds
top-eco3: $(TOP_ECO3_RESULTS)/6_final.gds
top-eco-rtl: $(TOP_ECO_COPY)/design.json

# The copy has the project's design file with its RTL paths moved, which
# the ECO's sign-off reads.
$(TOP_ECO_COPY)/design.json: design.json $(wildcard rtl/*) $(TOP_ECO_PATCHES)
	rm -rf $(TOP_ECO_COPY)
	mkdir -p $(TOP_ECO_COPY)/rtl
	cp rtl/* $(TOP_ECO_COPY)/rtl/
	for patch in $(TOP_ECO_PATCHES); do patch -s -d $(TOP_ECO_COPY) -p1 < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  design["inc"] = [sys.argv[1] + "/" + name if name == "rtl" else name for name in design["inc"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(TOP_ECO_COPY)

$(TOP_KEYS)/eco.key: $(TOP_RESULTS)/6_final.gds $(TOP_ECO_COPY)/design.json FORCE
	$(call top_key,$@,$(TOP_KEYS)/final.key $(TOP_ECO_FILES) $(TOP_ECO_RTL),Routing and finishing)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_KEYS)/eco.key
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS) FLOW_VARIANT=eco VERILOG_FILES='$(TOP_ECO_RTL)' do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_eco_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  CFM_ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) CFM_ECO_HOOK=$(abspath flow/top_reach.tcl) \
	  CFM_ECO_PATCH=$(abspath flow/eco_lane_ready.tcl) \
	  CFM_ECO_DRC_REPORT=$(abspath $(TOP_WORK)/reports/asap7/cfm_top/base/5_route_drc.rpt) \
	  SETUP_SLACK_MARGIN=$(CFM_ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(CFM_ECO_HOLD_MARGIN) TNS_END_PERCENT=100
	openroad -python -exit flow/stack_nets.py $(TOP_ECO_RESULTS)/5_eco_repaired.odb \
	  $(CFM_STACK_KEEPOUT_LAYERS) $(CFM_STACK_KEEPOUT_SPACING) $(TOP_ECO_RESULTS)/5_eco_stack_nets.txt
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_eco_route \
	  CFM_ECO_HOOK=$(abspath flow/top_reach.tcl) CFM_ECO_KEEPOUT=$(abspath flow/eco_keepout.tcl) \
	  CFM_STACK_KEEPOUT_LAYERS=$(CFM_STACK_KEEPOUT_LAYERS) CFM_STACK_KEEPOUT_SPACING=$(CFM_STACK_KEEPOUT_SPACING) \
	  CFM_STACK_NETS=$(abspath $(TOP_ECO_RESULTS)/5_eco_stack_nets.txt)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(TOP_KEYS)/eco2.key: $(TOP_ECO_RESULTS)/6_final.gds FORCE
	$(call top_key,$@,$(TOP_KEYS)/eco.key $(TOP_ECO2_FILES),Routing and finishing)

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_KEYS)/eco2.key
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/5_eco_start.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(abspath flow/top_eco_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  CFM_ECO_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) SETUP_SLACK_MARGIN=$(CFM_ECO_SETUP_MARGIN)
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds

$(TOP_KEYS)/eco3.key: $(TOP_ECO2_RESULTS)/6_final.gds FORCE
	$(call top_key,$@,$(TOP_KEYS)/eco2.key $(TOP_ECO3_FILES) $(TOP_WORK)/reports/asap7/cfm_top/eco/5_eco_drc.rpt,Routing and finishing)

$(TOP_ECO3_RESULTS)/6_final.gds: $(TOP_KEYS)/eco3.key
	mkdir -p $(TOP_ECO3_RESULTS) $(TOP_WORK)/reports/asap7/cfm_top/eco3
	cp $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO3_RESULTS)/5_eco_start.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO3_RESULTS)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO3_RESULTS)/6_1_fill.sdc
	cp $(TOP_WORK)/reports/asap7/cfm_top/eco/5_eco_drc.rpt $(TOP_WORK)/reports/asap7/cfm_top/eco3/5_eco_drc.rpt
	$(TOP_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath flow/top_eco_keepout.tcl) RUN_LOG_NAME_STEM=5_eco_keepout \
	  CFM_ECO_KEEPOUT=$(abspath flow/eco_keepout.tcl) CFM_ECO_KEEPOUT_ROUNDS=$(CFM_ECO_KEEPOUT_ROUNDS) \
	  CFM_STACK_KEEPOUT_LAYERS=$(CFM_STACK_KEEPOUT_LAYERS) CFM_STACK_KEEPOUT_SPACING=$(CFM_STACK_KEEPOUT_SPACING)
	$(TOP_ORFS) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report do-gds

# The keep-out round on the routed bank, with a route report written by the
# test (scripts/eco_keepout_test.tcl): the report's reader, one keep-out on
# a net's M3 segment, its route again clear of it, and no obstruction left.
# It routes the bank again, about 20 minutes on four threads.
.PHONY: eco-keepout-test
eco-keepout-test: $(BANK_RESULTS)/5_route.odb
	$(call bank_run,$(abspath scripts/eco_keepout_test.tcl),eco_keepout_test,$<) NUM_CORES=4 \
	  CFM_ECO_KEEPOUT=$(abspath flow/eco_keepout.tcl) CFM_KEEPOUT_OUT=$(abspath build/eco_keepout_test)

$(TOP_ECO3_RESULTS)/6_final.odb: $(TOP_ECO3_RESULTS)/6_final.gds
$(TOP_ECO3_RESULTS)/6_final.def: $(TOP_ECO3_RESULTS)/6_final.gds
$(TOP_ECO2_RESULTS)/6_final.odb: $(TOP_ECO2_RESULTS)/6_final.gds
$(TOP_ECO2_RESULTS)/6_final.def: $(TOP_ECO2_RESULTS)/6_final.gds
$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.gds
$(TOP_ECO_RESULTS)/6_final.def: $(TOP_ECO_RESULTS)/6_final.gds
