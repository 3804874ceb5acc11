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
# budget (489 ps). Every lane output's port buffer stands at the outer end
# of the middle channel. Lanes 0 and 2, whose ready pins are level with
# banks 2 and 3, 140 um north of that channel, then reached their pins over
# 200 um of wire to the port buffer and 160 um more up the strip: 511 and
# 514 ps at placement on top run 33, 164 ps of it in the two wires. A port
# buffer level with the pin at the spine's edge does not help, since the
# pin's net cannot cross the bank, where the top has only M7, which runs
# north-south; it would go round through a channel unbuffered. The ready
# port buffer of a lane whose pin is level with a bank therefore moves to
# the outer end of the channel nearest the pin, where the port buffers'
# rows are, and both wires are short.
proc cfm_column_banks { block bank } {
  set box [$bank getBBox]
  set column {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "cfm_bank" } continue
    set other [$inst getBBox]
    if { [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax] } continue
    lappend column $inst
  }
  return $column
}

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
    if { $beside eq "" || abs($pin_x - ([$box xMin] + [$box xMax]) / 2) < \
           abs($pin_x - ([[$beside getBBox] xMin] + [[$beside getBBox] xMax]) / 2) } {
      set beside $inst
    }
  }
  if { $beside eq "" } continue

  # The channels north and south of that bank in its column
  set box [$beside getBBox]
  set north ""
  set south ""
  foreach inst [cfm_column_banks $block $beside] {
    set other [$inst getBBox]
    if { [$other yMin] >= [$box yMax] && ($north eq "" || [$other yMin] < $north) } {
      set north [$other yMin]
    }
    if { [$other yMax] <= [$box yMin] && ($south eq "" || [$other yMax] > $south) } {
      set south [$other yMax]
    }
  }
  set choices {}
  if { $north ne "" } {
    lappend choices [list [expr { [$box yMax] - $pin_y }] [expr { ([$box yMax] + $north) / 2 }]]
  }
  if { $south ne "" } {
    lappend choices [list [expr { $pin_y - [$box yMin] }] [expr { ($south + [$box yMin]) / 2 }]]
  }
  if { $choices eq {} } {
    utl::error FLW 988 "[$bterm getName] is level with [$beside getName], which has no channel beside it."
  }
  set y [lindex [lsort -integer -index 0 $choices] 0 1]

  set net [$bterm getNet]
  set buffers [$net getITerms]
  if { [llength $buffers] != 1 } {
    utl::error FLW 987 "[$bterm getName] has [llength $buffers] cell pins on its net, not its port buffer alone."
  }
  set buffer [[lindex $buffers 0] getInst]
  set width [[$buffer getMaster] getWidth]
  set depth [ord::microns_to_dbu 6.0]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMax] - $depth }]
  } else {
    set x [expr { [$box xMin] + $depth - $width }]
  }
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Lane ready: %s's port buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f), the channel end nearest its pin beside %s" \
    [$bterm getName] [$buffer getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$beside getName]]
  incr ready_moved

  # The repeaters that the repairs put between the lane front's gate and
  # the port buffer, each the only load of the net before it, spread evenly
  # over the new way: north or south in the spine to the channel, then
  # along it. Left where they were, the last one drove the wire from the
  # old channel to the new one (148 ps on run 33's tree).
  set chain {}
  set input [[$buffer findITerm A] getNet]
  while { 1 } {
    set driver ""
    set loads 0
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]] } break
    set chain [linsert $chain 0 $driver]
    set input [[$driver findITerm A] getNet]
  }
  if { $chain ne {} } {
    lassign [[lindex $chain 0] getLocation] start_x start_y
    set rise [expr { $y - $start_y }]
    set run  [expr { $x - $start_x }]
    set way  [expr { abs($rise) + abs($run) }]
    set count [llength $chain]
    for { set k 1 } { $k < $count } { incr k } {
      set along [expr { $way * $k / $count }]
      if { $along <= abs($rise) } {
        set px $start_x
        set py [expr { $start_y + ($rise < 0 ? -$along : $along) }]
      } else {
        set px [expr { $start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise)) }]
        set py $y
      }
      set repeater [lindex $chain $k]
      $repeater setLocation [expr { round($px) }] [expr { round($py) }]
      $repeater setPlacementStatus PLACED
    }
    puts [format "Lane ready: %d repeaters from %s spread over %.1f um to the port buffer" \
      $count [[lindex $chain 0] getName] [ord::dbu_to_microns $way]]
  }
}
puts "Lane ready: $ready_moved port buffers moved"

# The flow sets its padding only after global routing. With these buffers
# legalized before it, the flow's placement check after the antenna repair
# found 908 cells inside the padding (release run 2), so it is set here.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "MA read data: $count buffers"
