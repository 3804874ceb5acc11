# ==============================================================================
# top_report_congestion.tcl
# Global-route overflow in each channel of the top
# ==============================================================================
# The router gives its overflow for the whole die. The database is routed
# again here with the layer settings of the flow's global route, and each
# routing cell that the router reports over capacity is put in the part of
# the floorplan that holds it. The router writes its report only when some cell overflows, and
# lists 20,000 cells at most, so a full report gives lower bounds.
#
# Each of the router's extra iterations took about five minutes on the
# congested top, so CFM_CONGESTION_ITERATIONS can cut them short.
read_db $::env(CFM_CHECK_ODB)
source [file join [file dirname [info script]] top_fastroute.tcl]

set iterations [expr { [info exists ::env(CFM_CONGESTION_ITERATIONS)] ? $::env(CFM_CONGESTION_ITERATIONS) : 30 }]
set report [file join $::env(REPORTS_DIR) congestion_channels_[file rootname [file tail $::env(CFM_CHECK_ODB)]].rpt]
file delete $report
global_route -congestion_iterations $iterations -allow_congestion -verbose -congestion_report_file $report
if { ![grt::have_routes] } {
  utl::error FLW 972 "Global routing left no routes to judge."
}

set block [ord::get_db_block]

proc bank_box { index } {
  set inst [[ord::get_db_block] findInst u_bank_$index]
  if { $inst == "NULL" } {
    utl::error FLW 973 "No bank u_bank_$index."
  }
  return [$inst getBBox]
}

# ==============================================================================
# Parts of the floorplan
# ==============================================================================
# Bank 2r stands east of the spine in row r and bank 2r+1 west of it. The
# first part that holds a point names it.
set die       [$block getDieArea]
set east      [bank_box 0]
set west      [bank_box 1]
set parts [list spine [list [$west xMax] [$die yMin] [$east xMin] [$die yMax]]]
for { set channel 0 } { $channel < 3 } { incr channel } {
  set above [bank_box [expr { 2 * $channel }]]
  set below [bank_box [expr { 2 * $channel + 2 }]]
  lappend parts "channel $channel" [list [$die xMin] [$below yMax] [$die xMax] [$above yMin]]
}
lappend parts "west strip" [list [$die xMin] [$die yMin] [$west xMin] [$die yMax]]
lappend parts "east strip" [list [$east xMax] [$die yMin] [$die xMax] [$die yMax]]
lappend parts "banks, ends" {}

proc part_of { x y } {
  foreach {name box} $::parts {
    if { $box == {} } {
      return $name
    }
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return $name
    }
  }
}

# ==============================================================================
# Overflow by part and direction
# ==============================================================================
set overflow [dict create]
set cells    [dict create]
set read     0
if { [file exists $report] } {
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {violation type: (\S+) congestion} $line -> direction] } continue
    if { [regexp {overflow:([0-9]+)} $line -> amount] } continue
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set x [ord::microns_to_dbu [expr { ($x0 + $x1) / 2 }]]
      set y [ord::microns_to_dbu [expr { ($y0 + $y1) / 2 }]]
      set key "[part_of $x $y] $direction"
      dict incr overflow $key $amount
      dict incr cells $key
      incr read
    }
  }
  close $stream
  if { $read == 0 } {
    utl::error FLW 974 "The congestion report [file tail $report] has no cell that could be read."
  }
}

puts "Congestion: [file tail $::env(CFM_CHECK_ODB)], $iterations extra iterations, $read cells listed"
puts [format "%-12s %-10s %7s %9s" Part Direction Cells Overflow]
foreach {name box} $parts {
  foreach direction {Horizontal Vertical} {
    set key "$name $direction"
    puts [format "%-12s %-10s %7d %9d" $name $direction \
      [expr { [dict exists $cells $key] ? [dict get $cells $key] : 0 }] \
      [expr { [dict exists $overflow $key] ? [dict get $overflow $key] : 0 }]]
  }
}
