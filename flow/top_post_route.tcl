# ==============================================================================
# top_post_route.tcl
# Keep-outs beside the supply's via pads removed after the detailed route
# ==============================================================================
# The hook before the route (top_pre_route.tcl) made them. The database is
# written with the obstructions that it had before them.
if { ![info exists ::cfm_stack_keepouts] } {
  utl::error FLW 1009 "The keep-outs beside the supply's via pads were not made before the detailed route."
}
set block [ord::get_db_block]
foreach keepout $::cfm_stack_keepouts {
  odb::dbObstruction_destroy $keepout
}
set left [llength [$block getObstructions]]
if { $left != $::cfm_obstructions_before } {
  utl::error FLW 1010 "$left obstructions are left after the keep-outs were removed, where the design had $::cfm_obstructions_before before them."
}
utl::info FLW 1011 "[llength $::cfm_stack_keepouts] keep-outs beside the supply's via pads removed after the detailed route."
