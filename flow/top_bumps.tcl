# ==============================================================================
# top_bumps.tcl
# Supply bumps of the top, as sign-off's power sources
# ==============================================================================
# Each rail has a bump every 50 um in both directions, and the two rails'
# arrays are offset by half a pitch in both. A bump is a 16 um pad on M9 and
# feeds each M9 strap of its rail under the pad at three points along it. The
# list is written as a [power] table that sign-off's configuration includes.
set block [ord::get_db_block]
set die   [$block getDieArea]

set bump_pitch 50.0
set pad_size   16.0

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ==============================================================================
# M9 straps of each rail
# ==============================================================================
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } continue
      lappend straps($net_name) [list \
        [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if { ![llength $straps($net_name)] } {
    utl::error FLW 951 "$net_name has no M9 strap for its bumps."
  }
}

# ==============================================================================
# Bump array
# ==============================================================================
# Bump columns and rows of both rails alternate half a pitch apart, centred
# on the die and at least half a pad inside its edge.
proc bump_lines { length pitch pad } {
  set count [expr { int(floor(($length - $pad) / ($pitch / 2))) + 1 }]
  set first [expr { ($length - ($count - 1) * $pitch / 2) / 2 }]
  set lines {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend lines [expr { $first + $index * $pitch / 2 }]
  }
  return $lines
}

set columns [bump_lines $die_width  $bump_pitch $pad_size]
set rows    [bump_lines $die_height $bump_pitch $pad_size]

foreach net_name {VDD VSS} {
  set points($net_name) {}
  set bumps($net_name) 0
}

set half [expr { $pad_size / 2 }]
for { set row 0 } { $row < [llength $rows] } { incr row } {
  for { set column 0 } { $column < [llength $columns] } { incr column } {
    if { ($row + $column) % 2 } continue
    set net_name [expr { $row % 2 ? "VSS" : "VDD" }]
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_y0 strap_y1
      if { abs($strap_x - $x) > $half } continue
      foreach offset [list -$half 0 $half] {
        set point_y [expr { min(max($y + $offset, $strap_y0), $strap_y1) }]
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
      incr fed
    }
    if { !$fed } {
      utl::error FLW 952 "The $net_name bump at ($x, $y) um lies over no $net_name strap."
    }
    incr bumps($net_name)
  }
}

# ==============================================================================
# Power sources for sign-off
# ==============================================================================
set path [file join $::env(WORK_HOME) cfm_top_bumps.toml]
set file [open $path w]
puts $file "# Supply bumps of cfm_top, each rail every $bump_pitch um, $pad_size um pads on M9"
puts $file "# Written by flow/top_bumps.tcl at the floorplan stage and copied by make top-bumps"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join $points($net_name) ",\n  "]"
  puts $file "\]"
}
close $file
puts "Bumps: $bumps(VDD) VDD and $bumps(VSS) VSS, [llength $points(VDD)] and [llength $points(VSS)] source points, in $path"

# ==============================================================================
# Grid check
# ==============================================================================
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
