# ==============================================================================
# top_gap_blockage.tcl
# The spine between the southern MA macros, closed to global placement
# ==============================================================================
# Sourced by the hooks before and after global placement. Before, a hard
# placement blockage covers the band (fp::southern_gap_box), so that no
# cell of the netlist is spread into it. After, the blockage goes, so that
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
  # No cell may have been placed in the band while it was closed.
  lassign $box x0 y0 x1 y1
  set inside 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } continue
    lassign [$inst getLocation] x y
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } { incr inside }
  }
  if { $inside > 0 } {
    utl::error FLW 984 "$inside cells were placed in the band between the southern MA macros while it was closed."
  }
  utl::info FLW 985 "Band between the southern MA macros opened after global placement; no cell stands in it."
}
