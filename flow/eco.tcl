# ==============================================================================
# eco.tcl
# Timing ECO on a routed database
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
if { [info exists ::env(CFM_ECO_HOOK)] && $::env(CFM_ECO_HOOK) ne "" } {
  source $::env(CFM_ECO_HOOK)
}
set block [ord::get_db_block]

# ==============================================================================
# Pins of every net before the edits
# ==============================================================================
# A net whose pins change or move loses its wires, so that the detailed
# router routes it again from its new guide. A resized cell's pins have new
# shapes, so its master is part of the key.
proc net_key { net } {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  return [lsort $key]
}

set keys [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  dict set keys [$net getName] [net_key $net]
}

# Cells and their masters before the edits
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ==============================================================================
# Extracted parasitics
# ==============================================================================
# Repair reads the routed top's extracted wires at both corners. Sign-off
# extracts the same wires for SS and FF; the corners differ in their cells.
# Every net is first estimated on its placement, and the extraction is read
# over that, so that the nets that the repair makes are estimated again. With
# the extraction alone, ECO round 1 timed its new nets with no wire
# (EST-0027), met setup by its own figures and read -237.9 ps at sign-off.
set spef $::env(CFM_ECO_SPEF)
if { ![file exists $spef] } {
  utl::error FLW 970 "No extracted parasitics $spef."
}
# The incremental route starts ahead of the parasitics: started after the
# extraction is read, it leaves the installed OpenROAD's estimator in a
# state in which every repair stops (EST-0104, inconsistent parasitics).
remove_fillers
global_route -start_incremental

# ==============================================================================
# Netlist patch and nets the router left in violation
# ==============================================================================
# A netlist patch (CFM_ECO_PATCH) runs here, after the pins were noted, so
# that the nets whose pins it changes are routed again below. It runs once
# the incremental route has started, which then routes its nets again, and
# ahead of the parasitics: after the extraction is read, an edit made
# through the database stopped the next repair with EST-0104 (inconsistent
# parasitics state, first try of ECO round 2). Its nets then carry the
# extraction of their old pins until the route's own extraction.
if { [info exists ::env(CFM_ECO_PATCH)] && $::env(CFM_ECO_PATCH) ne "" } {
  source $::env(CFM_ECO_PATCH)
}

# Every signal net that the last detailed route's report names loses its
# wires and is routed again from its guide. The supply nets keep theirs.
set drc_nets {}
if { [info exists ::env(CFM_ECO_DRC_REPORT)] && $::env(CFM_ECO_DRC_REPORT) ne "" } {
  set stream [open $::env(CFM_ECO_DRC_REPORT)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    lappend drc_nets $name
  }
  close $stream
  set drc_nets [lsort -unique $drc_nets]
}
set rerouted 0
foreach name $drc_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 973 "The route's report names $name, which is no net of the top."
  }
  if { [$net isSpecial] } continue
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set keys $name {}
  incr rerouted
}
puts "ECO: $rerouted nets of the route's violations to be routed again"

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Once the extraction is read, the installed OpenROAD stops the repairs
# with EST-0104 (inconsistent parasitics state). Naming placement as the
# estimator's source lets them run, and the nets they change are then
# estimated on their placement.
est::set_parasitics_src placement
set_propagated_clock [all_clocks]

proc report_slack { when } {
  puts "ECO: slack $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_slack before

# ==============================================================================
# Repair
# ==============================================================================
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# No slew repair here. On ECO round 2 its 179 buffers on long nets read
# +6.5 ps of setup before the route, were routed round the finished wires,
# and left -209.4 ps at SS after it.
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move: the others are locked while the new
# ones are legalized, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } continue
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    incr added
  }
}
puts "ECO: [llength $locked] cells locked, $added cells new"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  set name [$net getName]
  if { [dict exists $keys $name] && [dict get $keys $name] eq [net_key $net] } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO: $changed nets changed or new"

# The nets changed are routed globally beside the detailed routes that
# stay. On top run 24 such an incremental route after a repair found no
# room and stopped its stage (GRT-0116), so overflow is allowed here: the
# detailed router below resolves it or reports it as violations.
set resistance_aware {}
if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
  set resistance_aware -resistance_aware
}
global_route -end_incremental -allow_congestion {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
# This estimate replaces the extracted parasitics of every net, so it
# reads the whole top on global routes, not the ECO alone.
estimate_parasitics -global_routing
report_slack "after repair, every net on its global route"

# The route runs in a session of its own (eco_route.tcl), without this
# session's timing data and parasitics, which held 3.5 GB more than a full
# route's session at pin access (ECO round 1).
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
