# ==============================================================================
# top_eco_keepout.tcl
# Third ECO round on the routed top: keep-outs where the route left a signal
# too near the supply
# ==============================================================================
# Starts from the second round's database (5_eco_start.odb) and the first
# round's route report, copied to this variant's 5_eco_drc.rpt. Each
# violation of that report between a signal net and a supply net becomes a
# keep-out, the signal is routed again, and the route's new report is read
# for another round (flow/eco_keepout.tcl). No cell is added, moved or
# resized, so the timing of the second round stands but for the nets routed
# again, which the final report extracts anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
source $::env(CFM_ECO_KEEPOUT)
set block [ord::get_db_block]

# The fill cells go while the router works, as in the first round.
remove_fillers

set report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Vias onto M1 pins stay within the pins, as in the flow's own route.
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    lappend route_args $flag $::env($name)
  }
}
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]

# The keep-outs beside the supply's via pads stand while the router works,
# as in the first round's route.
set keepouts {}
if { [info exists ::env(CFM_STACK_KEEPOUT_LAYERS)] && $::env(CFM_STACK_KEEPOUT_LAYERS) ne "" } {
  set keepouts [stack_keepouts $block $::env(CFM_STACK_KEEPOUT_LAYERS) $::env(CFM_STACK_KEEPOUT_SPACING)]
}
set before [llength [supply_violations $block $report]]
puts "ECO: $before violations against the supply in the first round's route report"
set left [supply_keepout $block $route_args $log_file $report $::env(CFM_ECO_KEEPOUT_ROUNDS)]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "ECO: [llength $keepouts] keep-outs beside the supply's via pads removed"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
