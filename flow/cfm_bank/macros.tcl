# ==============================================================================
# macros.tcl
# Counter column and session macros of the bank
# ==============================================================================
# The counter pair stands in a column at the outer (east) edge with its pins
# facing the spine. The session macros stand at the north and south ends of
# the inner (west) edge, mirrored so that their pins face the logic. Every
# macro is flush with the core's edge, because a row stub under 14 um beside
# a macro gets no tap.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ==============================================================================
# Counter column, east edge, pins west (R0)
# ==============================================================================
set counter_north [find_macro u_cnt_sram_0/*]
set counter_south [find_macro u_cnt_sram_1/*]
lassign [macro_size $counter_north] counter_width counter_height

place_macro -macro_name [$counter_north getName] -orientation R0 -exact \
  -location [list [expr { $core_right - $counter_width }] [expr { $core_top - $counter_height }]]
place_macro -macro_name [$counter_south getName] -orientation R0 -exact \
  -location [list [expr { $core_right - $counter_width }] $core_bottom]

# ==============================================================================
# Session macros, west edge ends, pins east (MY)
# ==============================================================================
set session_north [find_macro u_ses_sram_0/*]
set session_south [find_macro u_ses_sram_1/*]
lassign [macro_size $session_north] session_width session_height

place_macro -macro_name [$session_north getName] -orientation MY -exact \
  -location [list $core_left [expr { $core_top - $session_height }]]
place_macro -macro_name [$session_south getName] -orientation MY -exact \
  -location [list $core_left $core_bottom]

# ==============================================================================
# Keep-outs
# ==============================================================================
# The tap step cuts the rows inside this halo. The halo is also written on
# each macro, so that the plan check can read it back.
set keepout_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

foreach inst [list $counter_north $counter_south $session_north $session_south] {
  odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
  puts "Macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
