# ==============================================================================
# top_grt_repair.tcl
# Timing and design rules on the global routes, for the record
# ==============================================================================
# The flow's own repairs after global routing stay off: on run 19 its setup
# repair ended where it began and its hold repair looped on one scan input.
# Top run 24 tried a design-rule repair here instead (431 slew violations,
# 423 buffers on 347 nets): the incremental route of the nets it changed
# found no room beside the routes that the iterations had just fitted, and
# stopped the stage after 65 minutes (GRT-0116). The design rules are
# therefore repaired by the ECO on the routed database, on extracted
# parasitics, and this hook only reports what the detailed route starts
# from.
source [file join [file dirname [info script]] top_reach.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route: timing and design rules before detailed routing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
