# ==============================================================================
# report_timing.tcl
# Slack, worst paths and cell mix of one database
# ==============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

# Once the tree is built, clocks are propagated and port budgets count from
# the mean clock arrival.
if { [info exists ::env(CFM_CHECK_TREE)] && $::env(CFM_CHECK_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(CFM_CHECK_SDC)

proc fail { message } {
  utl::error FLW 961 $message
}
source [file join [file dirname [info script]] release_case.tcl]

if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# Extracted parasitics where given, else the global routes, else placement.
if { [info exists ::env(CFM_CHECK_SPEF)] && [file exists $::env(CFM_CHECK_SPEF)] } {
  read_spef $::env(CFM_CHECK_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Slack
# ==============================================================================
puts "Timing: [file tail $::env(CFM_CHECK_ODB)] with [file tail $::env(CFM_CHECK_SDC)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 -group_path_count 3
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1

# ==============================================================================
# Cells
# ==============================================================================
# Taps and fillers are left out of the cell count.
set cells 0
set slvt  0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } continue
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
puts "Cells: $cells standard cells without taps, [format %.1f $area] um2, SLVT [format %.1f [expr { 100.0 * $slvt / $cells }]]%"
