# ==============================================================================
# handoff_netlist.tcl
# Reads a level's netlist, parasitics and mode SDC in OpenSTA
# ==============================================================================
set design  $::env(CFM_READ_DESIGN)
set netlist $::env(CFM_READ_NETLIST)
set spef    $::env(CFM_READ_SPEF)
set sdc     $::env(CFM_READ_SDC)

foreach path $::env(CFM_READ_LIBS) {
  read_liberty $path
}
read_verilog $netlist
link_design $design
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# ==============================================================================
# Report
# ==============================================================================
set instances [llength [get_cells -hierarchical *]]
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  set unannotated 0
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if { $clocks == {} } {
  error "$sdc defines no clock"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "NETLIST %s: %d instances, %s %d drivers unannotated, %s clocks %s, setup WNS %.1f ps, hold WNS %.1f ps" \
        [file tail $netlist] $instances [file tail $spef] $unannotated [file tail $sdc] [join $clocks " "] $setup $hold]
