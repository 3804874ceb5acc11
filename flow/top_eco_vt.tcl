# ==============================================================================
# top_eco_vt.tcl
# Threshold-voltage swap ECO on the routed top
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
set block [ord::get_db_block]

# ==============================================================================
# Extracted parasitics
# ==============================================================================
set spef $::env(CFM_ECO_SPEF)
if { ![file exists $spef] } {
  utl::error FLW 965 "No extracted parasitics $spef."
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Once the extraction is read, the installed OpenROAD stops the repairs
# with EST-0104 (inconsistent parasitics state) unless the estimator has a
# source. No net changes here, so the extraction stays in force.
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
# Swap
# ==============================================================================
# Only cells of another threshold voltage are taken. Their layouts differ
# in the implant alone, so every wire stays as routed and the database
# needs no new route.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set count [llength [$block getInsts]]

# The resizer's own swap (repair_timing -sequence vt_swap) crashes on the
# installed OpenROAD, so the cells of the worst path that are not yet of
# the fastest flavor are swapped here, a path at a time. A cell on the
# dont-use list is never taken.
set margin $::env(SETUP_SLACK_MARGIN)
proc faster_cell { master_name } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavor] } {
    return ""
  }
  set name ${stem}SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set cells [get_lib_cells -quiet */$name]
  if { $cells eq "" } {
    return ""
  }
  return [lindex $cells 0]
}

# The top has a path group for each clock and one for the reset bounds, and
# find_timing_paths gives the worst path of each, so the worst of them all
# is taken. The bank's stage (eco_vt.tcl) has the one group.
for { set round 0 } { $round < 400 } { incr round } {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" || [get_property $path slack] >= $margin } break
  set taken 0
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set split    [string last / $pin_name]
    if { $split < 0 } continue
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } continue
    set cell [faster_cell [[$inst getMaster] getName]]
    if { $cell eq "" } continue
    replace_cell [$inst getName] $cell
    incr taken
  }
  if { $taken == 0 } {
    puts "ECO: worst path to [get_full_name [get_property $path endpoint]] has no cell left to swap"
    break
  }
}

# ==============================================================================
# Footprints
# ==============================================================================
proc footprint { master } {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shape
}

if { [llength [$block getInsts]] != $count } {
  utl::error FLW 978 "The swap changed the number of cells ($count to [llength [$block getInsts]])."
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 979 "Cell $name is new."
  }
  set before [dict get $masters $name]
  set after  [$inst getMaster]
  if { [$before getName] eq [$after getName] } continue
  if { [footprint $before] ne [footprint $after] } {
    utl::error FLW 980 "Cell $name went from [$before getName] to [$after getName], whose pins differ."
  }
  puts "ECO: $name [$before getName] -> [$after getName]"
  incr swapped
}
puts "ECO: $swapped cells swapped, no cell added or moved, no wire changed"
report_slack after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
