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

# The global route as it stands is kept, so that a failed repair loses no
# routes.
write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# repair_design legalizes its buffers and routes their nets again as it
# goes. On top run 24 that incremental route stopped the stage with
# GRT-0232, 19,000 nets into the repair, on a global route whose overflow
# the iterations had just cleared. Overflow is allowed there and counted
# after the repair's last incremental route, where any overflow stops the
# stage.
grt::set_allow_congestion 1
repair_design_helper

# The nets that changed are routed again as the first pass routed them,
# resistance-aware where the flow sets it.
set resistance_aware {}
if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
  set resistance_aware -resistance_aware
}
global_route -start_incremental
detailed_placement
set report $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
file delete -force $report
global_route -end_incremental {*}$resistance_aware -congestion_report_file $report

set overflow 0
if { [file exists $report] } {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {overflow:\s*(\d+)} $line -> count] } {
      incr overflow $count
    }
  }
  close $file
}
puts "Global route after the repair: $overflow tracks over"
if { $overflow > 0 } {
  write_db $::env(RESULTS_DIR)/5_1_grt_congested.odb
  utl::error FLW 959 "The repair after global routing left $overflow tracks over (see $report)."
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
