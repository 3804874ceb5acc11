# ==============================================================================
# top_report_north.tcl
# Cell density at the north end of the spine, by supply stack column
# ==============================================================================
# The AXI4-Lite slave and the defect interrupt unit stand at the north end,
# where the supply's M2 to M5 via stack columns cross the spine. This
# reports, for the spine's northmost CFM_NORTH_REPORT_DEPTH um, the share
# of each bin's area that standard cells take (bins one column pitch wide,
# from one column to the next, and 5.4 um tall) and the cells that overlap
# a column's M3 pads, the place where routes left signals beside them.
read_db $::env(CFM_CHECK_ODB)
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set depth [expr { [info exists ::env(CFM_NORTH_REPORT_DEPTH)] ? $::env(CFM_NORTH_REPORT_DEPTH) : 60.0 }]
set y1 [expr { $fp::die_height - $fp::core_margin }]
set y0 [expr { $y1 - $depth }]
set x0 $fp::spine_x0
set x1 $fp::spine_x1

# Columns: the supply's via stacks on M3 within the spine, grouped by x
# (pads less than 1 um apart belong to one column), each with the x span of
# its M3 pads
set pads {}
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } continue
      lassign [$sbox getViaXY] x y
      set yu [ord::dbu_to_microns $y]
      if { $yu < $y0 || $yu > $y1 } continue
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } { set via [$sbox getTechVia] }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" || [$layer getName] ne "M3" } continue
        set px0 [ord::dbu_to_microns [expr { $x + [$box xMin] }]]
        set px1 [ord::dbu_to_microns [expr { $x + [$box xMax] }]]
        if { $px1 < $x0 || $px0 > $x1 } continue
        lappend pads [list $px0 $px1]
      }
    }
  }
}
set spans {}
foreach pad [lsort -real -index 0 $pads] {
  lassign $pad px0 px1
  if { [llength $spans] > 0 && $px0 - [lindex $spans end 1] < 1.0 } {
    lset spans end 1 [expr { max([lindex $spans end 1], $px1) }]
  } else {
    lappend spans [list $px0 $px1]
  }
}
if { [llength $spans] < 2 } {
  utl::error FLW 1012 "Fewer than two supply stack columns found on M3 at the north end of the spine."
}
set column_xs [lmap span $spans { expr { ([lindex $span 0] + [lindex $span 1]) / 2 } }]
set pitch [expr { ([lindex $column_xs end] - [lindex $column_xs 0]) / ([llength $column_xs] - 1) }]
puts [format "North end (%.2f %.2f) (%.2f %.2f) um: %d stack columns from x %.3f to %.3f um, mean pitch %.3f um, pads %.3f um wide" \
  $x0 $y0 $x1 $y1 [llength $column_xs] [lindex $column_xs 0] [lindex $column_xs end] $pitch \
  [expr { [lindex $spans 0 1] - [lindex $spans 0 0] }]]

# Bins between neighbouring columns, 5.4 um tall from the core's top
set bin_h 5.4
set rows [expr { int(ceil($depth / $bin_h)) }]
set cols [expr { [llength $column_xs] - 1 }]
array set area {}
set on_column 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } continue
  if { [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]] } continue
  set bbox [$inst getBBox]
  set cx0 [ord::dbu_to_microns [$bbox xMin]]
  set cx1 [ord::dbu_to_microns [$bbox xMax]]
  set cy0 [ord::dbu_to_microns [$bbox yMin]]
  set cy1 [ord::dbu_to_microns [$bbox yMax]]
  set cx [expr { ($cx0 + $cx1) / 2 }]
  set cy [expr { ($cy0 + $cy1) / 2 }]
  if { $cx < [lindex $column_xs 0] || $cx >= [lindex $column_xs end] || $cy < $y0 || $cy >= $y1 } continue
  incr cells
  set col 0
  while { $col < $cols - 1 && $cx >= [lindex $column_xs [expr { $col + 1 }]] } { incr col }
  set row [expr { int(($y1 - $cy) / $bin_h) }]
  set a [expr { ($cx1 - $cx0) * ($cy1 - $cy0) }]
  if { [info exists area($row,$col)] } { set area($row,$col) [expr { $area($row,$col) + $a }] } else { set area($row,$col) $a }
  foreach span $spans {
    if { $cx0 < [lindex $span 1] && $cx1 > [lindex $span 0] } {
      incr on_column
      break
    }
  }
}
puts [format "%d cells between the first and last column, %d of them under a column's M3 pads" $cells $on_column]

puts "Cell area share by bin, rows from the core's north edge down, bins from the westmost column east:"
set worst {}
for { set row 0 } { $row < $rows } { incr row } {
  set line [format "y %6.1f to %6.1f |" [expr { $y1 - ($row + 1) * $bin_h }] [expr { $y1 - $row * $bin_h }]]
  for { set col 0 } { $col < $cols } { incr col } {
    set a [expr { [info exists area($row,$col)] ? $area($row,$col) : 0.0 }]
    set width [expr { [lindex $column_xs [expr { $col + 1 }]] - [lindex $column_xs $col] }]
    set share [expr { $a / ($width * $bin_h) }]
    append line [format " %3.0f" [expr { 100 * $share }]]
    lappend worst [list $share [lindex $column_xs $col] [expr { $y1 - ($row + 1) * $bin_h }]]
  }
  puts $line
}
puts "Densest bins (share, lower left corner in um):"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  puts [format "  %3.0f%%  (%.2f %.2f)" [expr { 100 * [lindex $entry 0] }] [lindex $entry 1] [lindex $entry 2]]
}
