# ==============================================================================
# check_top_plan.tcl
# Floorplanned top against the outline and pin plan
# ==============================================================================
# Run in the flow's environment (make top-plan-check, make ci-top-plan) on
# the database named by CFM_CHECK_ODB, once the banks, macros and pins are
# placed. Every check prints PASS or FAIL, and any FAIL ends the run with an
# error.

# ==============================================================================
# Plan
# ==============================================================================
set plan_aspect_min   3.96
set plan_aspect_max   4.04
set plan_die_area     196000.0
set plan_bank_area    14000.0
set plan_channel      12.0
set plan_lane_layer   M4
set plan_north_layer  M5
set plan_lane_sides   {0 east 1 east 2 west 3 west}

read_db $::env(CFM_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc check { ok message } {
  if { $ok } {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# ==============================================================================
# Outline
# ==============================================================================
set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr { $die_height / $die_width }]

check [expr { $aspect >= $plan_aspect_min && $aspect <= $plan_aspect_max }] \
  [format "die %.3f x %.3f um, aspect %.4f, plan %.2f to %.2f" $die_width $die_height $aspect $plan_aspect_min $plan_aspect_max]
check [expr { $die_width * $die_height <= $plan_die_area }] \
  [format "die area %.0f um2, plan at most %.0f" [expr { $die_width * $die_height }] $plan_die_area]

# ==============================================================================
# Banks and channels
# ==============================================================================
for { set bank 0 } { $bank < 8 } { incr bank } {
  set inst [$block findInst u_bank_$bank]
  if { $inst == "NULL" || ![$inst isPlaced] } {
    check 0 "bank u_bank_$bank is placed"
    continue
  }
  set box [$inst getBBox]
  set bank_box($bank) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set master [[ord::get_db] findMaster cfm_bank]
set bank_area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
check [expr { $bank_area <= $plan_bank_area }] \
  [format "bank die %.3f x %.3f um, %.0f um2, plan at most %.0f" \
     [um [$master getWidth]] [um [$master getHeight]] $bank_area $plan_bank_area]

# Bank 2r stands east of the spine in row r, bank 2r + 1 west of it.
set widest 0.0
set rows_ok 1
foreach side {0 1} {
  for { set channel 0 } { $channel < 3 } { incr channel } {
    set upper [expr { 2 * $channel + $side }]
    set lower [expr { $upper + 2 }]
    if { ![info exists bank_box($upper)] || ![info exists bank_box($lower)] } continue
    set width [expr { [lindex $bank_box($upper) 1] - [lindex $bank_box($lower) 3] }]
    set widest [expr { max($widest, $width) }]
    if { $width <= 0 } { set rows_ok 0 }
  }
}
check $rows_ok "bank rows run from north (row 0) to south (row 3)"
check [expr { $widest <= $plan_channel + 1e-4 }] \
  [format "widest channel between bank rows %.3f um, plan at most %.1f" $widest $plan_channel]

# ==============================================================================
# Pins
# ==============================================================================
proc pin_place { bterm } {
  set pin [lindex [$bterm getBPins] 0]
  if { $pin == "" || [$bterm getFirstPinPlacementStatus] == "NONE" } {
    return {}
  }
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set lane_y0 [expr { $die_height / 3.0 }]
set lane_y1 [expr { 2.0 * $die_height / 3.0 }]
set lane_pins 0
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } continue
  set name  [$bterm getName]
  set place [pin_place $bterm]
  if { $place == {} } {
    lappend unplaced $name
    continue
  }
  lassign $place layer x0 y0 x1 y1

  if { [regexp {^lane([0-3])_} $name -> lane] } {
    incr lane_pins
    set side [dict get $plan_lane_sides $lane]
    set on_edge [expr { $side == "east" ? abs($x1 - $die_width) < 1e-3 : abs($x0) < 1e-3 }]
    if { !$on_edge || $layer != $plan_lane_layer || $y0 < $lane_y0 || $y1 > $lane_y1 } {
      lappend misplaced "$name ($layer at $x0, $y0)"
    }
  } else {
    if { abs($y1 - $die_height) > 1e-3 || $layer != $plan_north_layer } {
      lappend misplaced "$name ($layer at $x0, $y0)"
    }
  }
}
foreach entry [lrange $misplaced 0 4] {
  puts "  off plan: $entry"
}
check [expr { $unplaced == {} }] "every signal port has a pin ([llength $unplaced] without)"
check [expr { $misplaced == {} }] \
  [format "lane pins on %s, lanes 0 and 1 east and 2 and 3 west, within y %.2f to %.2f um (%d pins), the rest north on %s (%d off plan)" \
     $plan_lane_layer $lane_y0 $lane_y1 $lane_pins $plan_north_layer [llength $misplaced]]

# ==============================================================================
# Verdict
# ==============================================================================
if { $failures > 0 } {
  utl::error FLW 952 "[file tail $::env(CFM_CHECK_ODB)]: $failures top plan checks failed."
}
puts "PASS: [file tail $::env(CFM_CHECK_ODB)] holds to the top's outline and pin plan."
