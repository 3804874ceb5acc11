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

# The router can stop on a pin without an access point, on a net that the
# repair left alone (DRT-1231). Such nets lose their wires too, and the
# route runs again.
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } break
  set stream [open $log_file]
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    lappend pins $pin
  }
  close $stream
  set pins [lsort -unique $pins]
  if { $attempt == 3 || ![string match *DRT-1231* $message] || $pins == {} } {
    utl::error FLW 971 "Detailed route of the ECO failed: $message"
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 972 "No pin $pin in the database."
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: detailed route again, [llength $pins] nets without an access point"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
