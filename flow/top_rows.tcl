# ==============================================================================
# top_rows.tcl
# Rows outside the spine cut back to the port ends
# ==============================================================================
# Placement blockages there left the taps under them, which fail the
# placement check, so the rows themselves are cut before the taps go in.
# The lane fronts' logic had followed the lane pins into the channels, and
# about 1,400 cells of lane fronts 1 and 3 stood along the middle channel,
# which carries every lane output (top run 19).
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set boxes {}
foreach box [fp::rowless_boxes] {
  lappend boxes [lmap value $box { ord::microns_to_dbu $value }]
}

set cut 0
set kept 0
foreach row [$block getRows] {
  set outline [$row getBBox]
  set row_x0 [$outline xMin]
  set row_x1 [$outline xMax]

  # Spans of the row that a box covers
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $y1 <= [$outline yMin] || $y0 >= [$outline yMax] || $x1 <= $row_x0 || $x0 >= $row_x1 } continue
    lappend spans [list [expr { max($x0, $row_x0) }] [expr { min($x1, $row_x1) }]]
  }
  if { $spans == {} } continue

  # Pieces left between the spans, on the site grid
  set site   [$row getSite]
  set width  [$site getWidth]
  set origin [lindex [$row getOrigin] 0]
  set y      [lindex [$row getOrigin] 1]
  set pieces {}
  set start  $row_x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { $x0 > $start } {
      lappend pieces [list $start $x0]
    }
    set start [expr { max($start, $x1) }]
  }
  if { $start < $row_x1 } {
    lappend pieces [list $start $row_x1]
  }

  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set first [expr { $origin + int(ceil(double($x0 - $origin) / $width)) * $width }]
    set count [expr { int(floor(double($x1 - $first) / $width)) }]
    if { $count < 1 } continue
    odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $count $width
    incr index
    incr kept
  }
}
puts "Rows: $cut rows cut outside the spine, $kept pieces kept"

# Cells that scan insertion placed at the core's corner move into the
# spine, where the grid reaches them. Global placement places them again.
set centre_x [ord::microns_to_dbu [expr { ($fp::spine_x0 + $fp::spine_x1) / 2 }]]
set centre_y [ord::microns_to_dbu [expr { $fp::die_height / 2 }]]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced] } continue
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  if { $x >= $fp::spine_x0 && $x <= $fp::spine_x1 } continue
  $inst setLocation $centre_x $centre_y
  incr moved
}
puts "Rows: $moved placed cells moved into the spine"
