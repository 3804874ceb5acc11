# ==============================================================================
# top_grt.tcl
# Layer reserve, legalization reach, MA read buffers and lane ready buffers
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
# ==============================================================================
# Lane ready outputs level with a bank
# ==============================================================================
# rst_n holds each laneN_req_ready low through a gate in its lane front,
# and the path from the pin is bounded to the period less the output
# budget (489 ps). The port buffers stand at the outer ends of the
# channels, so lanes 0 and 2, whose ready pins are level with the middle of
# banks 2 and 3, reached their pins through the channel and 140 um of wire
# up the strip: 511 and 514 ps at placement on top run 33, of which 164 ps
# were the two wires. Their port buffers move to the spine's edge level
# with the pin, and the pin's net then crosses the bank on M7, the one
# layer the top has there, about 80 um. Lane pin nets crossing banks in
# numbers made the router overflow there (top runs 15 to 18); these are
# the ready pins alone.
set ready_moved 0
foreach bterm [$block getBTerms] {
  if { ![string match lane*_req_ready [$bterm getName]] } continue
  set pin_box [$bterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # The bank level with the pin on its side of the die, if any
  set beside ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "cfm_bank" } continue
    set box [$inst getBBox]
    if { $pin_y < [$box yMin] || $pin_y > [$box yMax] } continue
    if { $beside eq "" || abs($pin_x - ([$box xMin] + [$box xMax]) / 2) <            abs($pin_x - ([[$beside getBBox] xMin] + [[$beside getBBox] xMax]) / 2) } {
      set beside $inst
    }
  }
  if { $beside eq "" } continue

  set net [$bterm getNet]
  set buffers [$net getITerms]
  if { [llength $buffers] != 1 } {
    utl::error FLW 987 "[$bterm getName] has [llength $buffers] cell pins on its net, not its port buffer alone."
  }
  set buffer [[lindex $buffers 0] getInst]
  set box [$beside getBBox]
  set width [[$buffer getMaster] getWidth]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMin] - $gap - $width }]
  } else {
    set x [expr { [$box xMax] + $gap }]
  }
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Lane ready: %s's port buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) beside %s" \
    [$bterm getName] [$buffer getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y] [$beside getName]]
  incr ready_moved
}
puts "Lane ready: $ready_moved port buffers moved to the spine's edge"

# The flow sets its padding only after global routing. With these buffers
# legalized before it, the flow's placement check after the antenna repair
# found 908 cells inside the padding (release run 2), so it is set here.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "MA read data: $count buffers"
