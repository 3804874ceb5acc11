# ==============================================================================
# top_report_lanes.tcl
# Worst slack of each lane's ports
# ==============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

if { [info exists ::env(CFM_CHECK_TREE)] && $::env(CFM_CHECK_TREE) } {
  set ::clock_tree_built 1
}
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(CFM_CHECK_SDC)

# Extracted parasitics where given, else the global routes, else placement.
if { [info exists ::env(CFM_CHECK_SPEF)] && [file exists $::env(CFM_CHECK_SPEF)] } {
  read_spef $::env(CFM_CHECK_SPEF)
  set parasitics "extracted"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Worst slack and failing endpoints of one group. The path ends are read
# at once: the next search frees them.
proc summary { direction ports delay scene } {
  set paths [find_timing_paths $direction $ports -path_delay $delay -scenes $scene \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 971 "A lane port group has no timed path."
  }
  set worst   [sta::time_sta_ui [[lindex $paths 0] slack]]
  set failing 0
  foreach path $paths {
    if { [$path slack] < 0 } {
      incr failing
    }
  }
  return [list $worst "$failing/[llength $paths]"]
}

# ==============================================================================
# Setup at the slow corner, hold at the fast one
# ==============================================================================
puts "Lanes: [file tail $::env(CFM_CHECK_ODB)] with [file tail $::env(CFM_CHECK_SDC)], $parasitics"
puts [format "%-5s %-12s %10s %10s %10s %10s" Lane Ports "Setup ps" Endpoints "Hold ps" Endpoints]
foreach lane {0 1 2 3} {
  set inputs  [get_ports "lane${lane}_req_valid lane${lane}_req_data\[*\]"]
  set outputs [get_ports "lane${lane}_req_ready lane${lane}_rsp_*"]
  foreach {label direction ports} [list "req inputs" -from $inputs "rsp outputs" -to $outputs] {
    lassign [summary $direction $ports max slow] setup setup_failing
    lassign [summary $direction $ports min fast] hold hold_failing
    puts [format "%-5s %-12s %10.1f %10s %10.1f %10s" $lane $label $setup $setup_failing $hold $hold_failing]
  }
}
