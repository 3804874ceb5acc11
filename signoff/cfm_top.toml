# ------------------------------------------------------------------------------
# cfm_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------
# The bumps are power's sources. The floorplan writes their list from the
# grid's M9 straps (flow/top_bumps.tcl), and make top-bumps copies it here,
# so that a checkout without a floorplan reads the same sources.
include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top_bumps.toml", "signoff/cfm_top_common.toml"]
design  = "design.json"

# The finished top: routed, then its threshold-voltage swap (flow/top.mk)
[files]
synth = "build/cfm_top/results/asap7/cfm_top/base/1_2_yosys.v"
odb   = "build/cfm_top/results/asap7/cfm_top/base/6_final.odb"
gds   = "build/cfm_top/results/asap7/cfm_top/base/6_final.gds"
