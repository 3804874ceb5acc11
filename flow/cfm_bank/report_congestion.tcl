# ==============================================================================
# report_congestion.tcl
# Global-route overflow in each channel of the bank
# ==============================================================================
# The router gives its overflow for the whole block. The database is routed
# again here with the flow's layer settings, and each routing cell that the
# router reports over capacity is put in the channel that holds it. The
# router writes its report only when some cell overflows.
read_db $::env(CFM_CHECK_ODB)
source $::env(FASTROUTE_TCL)

set report [file join $::env(REPORTS_DIR) congestion_channels.rpt]
file delete $report
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report
if { ![grt::have_routes] } {
  utl::error FLW 952 "Global routing left no routes to judge."
}

set block [ord::get_db_block]

proc macro_box { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 951 "No macro matches $pattern."
}

# ==============================================================================
# Channels
# ==============================================================================
# The session macros stand at the west ends and the counter column along
# the east edge, so the logic lies in one column between them with a
# channel at each end.
set core          [$block getCoreArea]
set session_north [macro_box u_ses_sram_0/*]
set session_south [macro_box u_ses_sram_1/*]
set counter_north [macro_box u_cnt_sram_0/*]
set counter_south [macro_box u_cnt_sram_1/*]

set channels [list \
  "north channel" [list [$session_north xMax] [$session_north yMin] [$counter_north xMin] [$session_north yMax]] \
  "logic column"  [list [$core xMin] [$session_south yMax] [$counter_north xMin] [$session_north yMin]] \
  "south channel" [list [$session_south xMax] [$session_south yMin] [$counter_south xMin] [$session_south yMax]] \
  "macros, edges" {}]

proc channel_of { x y } {
  foreach {name box} $::channels {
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
# Overflow by channel and direction
# ==============================================================================
set overflow [dict create]
set cells    [dict create]
if { [file exists $report] } {
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {violation type: (\S+) congestion} $line -> direction] } continue
    if { [regexp {overflow:([0-9]+)} $line -> amount] } continue
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set x [ord::microns_to_dbu [expr { ($x0 + $x1) / 2 }]]
      set y [ord::microns_to_dbu [expr { ($y0 + $y1) / 2 }]]
      set key "[channel_of $x $y] $direction"
      dict incr overflow $key $amount
      dict incr cells $key
    }
  }
  close $stream
}

puts [format "%-14s %-10s %7s %9s" Channel Direction Cells Overflow]
foreach {name box} $channels {
  foreach direction {Horizontal Vertical} {
    set key "$name $direction"
    puts [format "%-14s %-10s %7d %9d" $name $direction \
      [expr { [dict exists $cells $key] ? [dict get $cells $key] : 0 }] \
      [expr { [dict exists $overflow $key] ? [dict get $overflow $key] : 0 }]]
  }
}
