# ==============================================================================
# eco_route.tcl
# Detailed route and fill of a repaired ECO
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repaired.odb 5_route.sdc
if { [info exists ::env(CFM_ECO_HOOK)] && $::env(CFM_ECO_HOOK) ne "" } {
  source $::env(CFM_ECO_HOOK)
}
set block [ord::get_db_block]

# ==============================================================================
# Routing and fill
# ==============================================================================
# The router keeps the wires of the nets that the repair left alone (on a
# copy of the routed bank, 12 of 18,174 changed), but its first two passes
# visit every tile, so the route costs about two passes of a full one.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Vias onto M1 pins stay within the pins, as in the flow's own route.
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    lappend route_args $flag $::env($name)
  }
}

# The router can stop on a pin without an access point (DRT-1231); the
# route then runs again (flow/eco_keepout.tcl). Where keep-outs beside the
# supply's via pads are asked for (CFM_STACK_KEEPOUT_LAYERS, with the tip
# spacing CFM_STACK_KEEPOUT_SPACING in um), they stand while the router
# works and are removed before the database is written. The router leaves
# the wires of untouched nets where they are, even beside a keep-out (on
# top run 37 the route's M3 spacing violations went from 8,615 to 8,506 in
# its second pass), so the nets that flow/stack_nets.py found too near a
# pad (CFM_STACK_NETS, one name a line) lose their wires first.
source $::env(CFM_ECO_KEEPOUT)
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set keepouts {}
if { [info exists ::env(CFM_STACK_KEEPOUT_LAYERS)] && $::env(CFM_STACK_KEEPOUT_LAYERS) ne "" } {
  set keepouts [stack_keepouts $block $::env(CFM_STACK_KEEPOUT_LAYERS) $::env(CFM_STACK_KEEPOUT_SPACING)]
  set stream [open $::env(CFM_STACK_NETS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 1003 "$::env(CFM_STACK_NETS) names $name, which is no net of the design."
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "ECO: $dropped nets near the supply's via pads lose their wires ([llength $names] listed)"
}
route_until_accessed $block $route_args $log_file
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "ECO: [llength $keepouts] keep-outs beside the supply's via pads removed"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
