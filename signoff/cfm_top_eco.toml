# ------------------------------------------------------------------------------
# cfm_top_eco.toml
# Sign-off configuration of the top level after its ECO round
# ------------------------------------------------------------------------------
# Kept outside the build with the ECO's targets (flow/top_eco.mk), which run
# as committed at f5cdc5e; the top's own flow now builds the RTL with the
# lane ready mend and is judged by signoff/cfm_top.toml.
#
# The ECO round (make top-eco) works on the routed top of the frozen RTL. Its
# RTL is a copy of rtl/ with the patches in eco/ applied, which make writes
# with a design file of its own, and it is synthesized into the ECO's
# results, so the final netlist is proved equal to the patched RTL. Its
# second round (make top-eco2) swaps threshold voltages only, and its third
# (make top-eco3) routes again the signals that the first left too near the
# supply.
include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top_bumps.toml", "signoff/cfm_top_common.toml"]
design  = "build/cfm_top/eco_rtl/design.json"

[files]
synth = "build/cfm_top/results/asap7/cfm_top/eco/1_2_yosys.v"
odb   = "build/cfm_top/results/asap7/cfm_top/eco3/6_final.odb"
gds   = "build/cfm_top/results/asap7/cfm_top/eco3/6_final.gds"

# ------------------------------------------------------------------------------
# What the ECO keeps
# ------------------------------------------------------------------------------
# The netlist patch changes logic, so only the outline, the ports and their
# pins, and the clock tree are held to the routed top it started from.
[frozen]
start  = "build/cfm_top/results/asap7/cfm_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO patches the lane ready gate's loads and repairs timing on the routed top"
