# ==============================================================================
# top_grt.tcl
# Layer reserve, legalization reach and MA read buffers
# ==============================================================================
# The repair after global routing legalizes its buffers with the flow's own
# detailed_placement, which must reach a row from over a bank.
source [file join [file dirname [info script]] top_reach.tcl]
source [file join [file dirname [info script]] top_fastroute.tcl]

# ==============================================================================
# MA read data
# ==============================================================================
# Each MA macro's read data pin drives the lane front and the indirect
# engine unbuffered, and no design rule fails on such a net however long
# its wire is. On run 19's global routes one of them took 1,000 ps of wire
# delay. Every read data net gets a buffer beside its pin, so that the
# repair after global routing sees the long part behind a buffer. Without
# a name of its own, insert_buffer crashed in this hierarchical database.
set block  [ord::get_db_block]
set gap    [ord::microns_to_dbu 2.0]
set master [lindex [get_lib_cells BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)] 0]
set count  0
foreach inst [$block getInsts] {
  if { ![string match fakeram_* [[$inst getMaster] getName]] } continue
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } continue
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set x [expr { $x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $gap : [$box xMax] + $gap }]
    incr count
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell $master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ma_read_buffer_$count -net_name ma_read_$count
    if { [llength [[$iterm getNet] getITerms]] != 2 } {
      utl::error FLW 964 "No buffer on [[$iterm getNet] getName] of [$inst getName]."
    }
  }
}
# The flow sets its padding only after global routing. With these buffers
# legalized before it, the flow's placement check after the antenna repair
# found 908 cells inside the padding (release run 2), so it is set here.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "MA read data: $count buffers"
