# ==============================================================================
# top_grt_repair.tcl
# Buffering on the global routes' parasitics
# ==============================================================================
# The flow's own repairs after global routing stay off: on run 19 its setup
# repair ended where it began and its hold repair looped on one scan input.
# The router's detours still leave long unbuffered nets (about 90 fF on
# single crossbar nets of run 19), so the design rules alone are repaired
# here, and the nets that changed are routed again.
source [file join [file dirname [info script]] top_reach.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

repair_design_helper

# The nets that changed are routed again as the first pass routed them,
# resistance-aware where the flow sets it.
set resistance_aware {}
if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
  set resistance_aware -resistance_aware
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
