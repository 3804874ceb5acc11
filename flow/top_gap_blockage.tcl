# ==============================================================================
# top_gap_blockage.tcl
# The spine between the southern MA macros, closed to global placement
# ==============================================================================
# Sourced by the hooks before and after global placement. Before, a hard
# placement blockage covers the band (fp::southern_gap_box), so that no
# cell of the netlist is spread into it. After, the blockage goes, the few
# cells that global placement's last overlap left in the band move out, so that
# the repairs' buffers and the hold buffers may be legalized onto the band's
# rows. The band's tap cells stay where the floorplan put them.
source [file join [file dirname [info script]] top_geometry.tcl]

proc fp::gap_dbu_box { } {
  return [lmap value [fp::southern_gap_box] { ord::microns_to_dbu $value }]
}

proc fp::close_gap { } {
  set block [ord::get_db_block]
  lassign [fp::gap_dbu_box] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  utl::info FLW 982 [format "Band between the southern MA macros closed to global placement: (%.2f %.2f) (%.2f %.2f) um." \
    {*}[fp::southern_gap_box]]
}

proc fp::open_gap { } {
  set block [ord::get_db_block]
  set box [fp::gap_dbu_box]
  set removed 0
  foreach blockage [$block getBlockages] {
    set outline [$blockage getBBox]
    if { [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] == $box } {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if { $removed != 1 } {
    utl::error FLW 983 "Expected one placement blockage on the band between the southern MA macros, found $removed."
  }
  # Global placement ends with some overlap left, so a few cells may still
  # stand in the band. Each moves straight north or south to the nearer end
  # of the band, where detailed placement would have put it while the band
  # had no rows.
  lassign $box x0 y0 x1 y1
  set moved 0
  set travel 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if { $x < $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1 } continue
    if { $y + $height / 2 - $y0 < $y1 - $y - $height / 2 } {
      set to [expr { $y0 - $height }]
    } else {
      set to $y1
    }
    incr travel [expr { abs($to - $y) }]
    $inst setLocation $x $to
    incr moved
  }
  utl::info FLW 984 [format "%d cells left in the band after global placement moved to its ends, %.1f um on average." \
    $moved [expr { $moved > 0 ? [ord::dbu_to_microns $travel] / $moved : 0 }]]
  utl::info FLW 985 "Band between the southern MA macros opened after global placement."
}
