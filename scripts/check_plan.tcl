# ==============================================================================
# check_plan.tcl
# Placed bank and flow settings against the floorplan and scan plan
# ==============================================================================
# Run in the flow's environment (make bank-check, make ci-flow) on the
# database named by CFM_CHECK_ODB. Every check prints PASS or FAIL, and any
# FAIL ends the run with an error.

# ==============================================================================
# Plan
# ==============================================================================
# Utilization counts standard cells, taps and macros over the core. The band
# of 2 points covers the growth from global placement to the end of
# placement repair (0.3 points) and the error of the outline's estimate of
# scan and repair area (0.4 points) with room to spare. Macros are 72% of the
# used area, so 2 points are 14% of the standard cell area: logic that grows
# more than that after the outline is set no longer fits the plan.
set plan_utilization 0.52
set plan_band        0.02
set plan_chains      4
set plan_top_layer   M6
set plan_pin_layers  {M4 M6}
set plan_request_span 1.0
set plan_interfaces  {
  {requests}     {req*}
  {control}      {clk rst_n scan_en test_mode scan_in* scan_out*}
  {indirect}     {cfg_*}
  {responses}    {rsp_*}
  {defects}      {defect_*}
}

read_db $::env(CFM_CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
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
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc area { box } {
  return [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ==============================================================================
# Utilization
# ==============================================================================
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set utilization [expr { $used / [area $core] }]
check [expr { abs($::env(CFM_UTILIZATION) - $plan_utilization) < 1e-6 }] \
  "flow setting CFM_UTILIZATION is $::env(CFM_UTILIZATION), plan $plan_utilization"
check [expr { abs($utilization - $plan_utilization) <= $plan_band }] \
  "utilization [format %.1f [expr { 100 * $utilization }]]% ([format %.0f $used] of [format %.0f [area $core]] um2), plan [expr { 100 * $plan_utilization }] +/- [expr { 100 * $plan_band }]%"

# ==============================================================================
# Macros: place, orientation and keep-outs
# ==============================================================================
# Pins face a side when every signal pin of the macro touches that side of
# its outline, read from the placed shapes whatever the orientation.
proc pin_side { inst } {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } continue
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      lappend sides west
    } elseif { [$pin xMax] == [$box xMax] } {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc find_macros { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

set counters [find_macros u_cnt_sram_*]
set sessions [find_macros u_ses_sram_*]
check [expr { [llength $counters] == 2 && [llength $sessions] == 2 }] \
  "two counter and two session macros"

set counter_edges {}
foreach inst $counters {
  set box [$inst getBBox]
  check [expr { [$box xMax] == [$core xMax] }] \
    "[$inst getName] flush with the outer (east) core edge at x [um [$box xMax]]"
  check [expr { [pin_side $inst] == "west" }] \
    "[$inst getName] ([$inst getOrient]) pins face [pin_side $inst], plan west (the spine)"
  lappend counter_edges [expr { [$box yMax] == [$core yMax] ? "north" : ([$box yMin] == [$core yMin] ? "south" : "none") }]
}
check [expr { [lsort $counter_edges] == {north south} }] \
  "counter column spans the core, flush north and south ($counter_edges)"

set session_edges {}
foreach inst $sessions {
  set box [$inst getBBox]
  check [expr { [$box xMin] == [$core xMin] }] \
    "[$inst getName] flush with the inner (west) core edge at x [um [$box xMin]]"
  check [expr { [pin_side $inst] == "east" }] \
    "[$inst getName] ([$inst getOrient]) pins face [pin_side $inst], plan east (the logic)"
  lappend session_edges [expr { [$box yMax] == [$core yMax] ? "north" : ([$box yMin] == [$core yMin] ? "south" : "none") }]
}
check [expr { [lsort $session_edges] == {north south} }] \
  "session macros at the north and south ends of the inner edge ($session_edges)"

set keepout_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [concat $counters $sessions] {
  set halo [$inst getHalo]
  check [expr { $halo != "NULL" && [$halo xMin] >= $keepout_x && [$halo yMin] >= $keepout_y &&
                [$halo xMax] >= $keepout_x && [$halo yMax] >= $keepout_y }] \
    "[$inst getName] has a keep-out of at least $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $keepout_x }]
  set y0 [expr { [$box yMin] - $keepout_y }]
  set x1 [expr { [$box xMax] + $keepout_x }]
  set y1 [expr { [$box yMax] + $keepout_y }]
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $x0 < [$row_box xMax] && [$row_box xMin] < $x1 && $y0 < [$row_box yMax] && [$row_box yMin] < $y1 } {
      incr crossing
    }
  }
  check [expr { $crossing == 0 }] "no row inside the keep-out of [$inst getName] ($crossing found)"
}

# ==============================================================================
# Signal pins
# ==============================================================================
set band_top    [expr { [[[lindex [find_macros u_ses_sram_0*] 0] getBBox] yMin] - $keepout_y }]
set band_bottom [expr { [[[lindex [find_macros u_ses_sram_1*] 0] getBBox] yMax] + $keepout_y }]

set outside 0
set ranges  {}
foreach {interface patterns} $plan_interfaces {
  set low  ""
  set high ""
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } continue
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } { set member 1 }
    }
    if { !$member } continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [$box xMin] != [$die xMin] || [$box yMin] < $band_bottom || [$box yMax] > $band_top ||
             $layer ni $plan_pin_layers } {
          incr outside
          if { $outside <= 5 } {
            puts "  $name on $layer at ([um [$box xMin]], [um [$box yMin]]) is outside the band"
          }
        }
        set low  [expr { $low  == "" ? [$box yMin] : min($low,  [$box yMin]) }]
        set high [expr { $high == "" ? [$box yMax] : max($high, [$box yMax]) }]
      }
    }
  }
  check [expr { $low != "" }] "interface $interface has pins"
  lappend ranges [list $interface $low $high]
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } { incr signal_pins }
}
check [expr { $outside == 0 }] \
  "all $signal_pins signal pins on the inner (west) edge on $plan_pin_layers between [um $band_bottom] and [um $band_top] um"

# Interfaces follow each other from north to south without mixing.
set ordered 1
for { set i 1 } { $i < [llength $ranges] } { incr i } {
  if { [lindex $ranges $i 2] >= [lindex $ranges [expr { $i - 1 }] 1] } { set ordered 0 }
}
check $ordered "interfaces grouped from north to south: [join [lmap range $ranges { lindex $range 0 }] {, }]"

# The four lanes' pins of each request bit stand side by side.
proc pin_y { name } {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set widest 0
set widest_bit ""
foreach bterm [$block getBTerms] {
  if { ![regexp {^req0_(valid|data\[[0-9]+\])$} [$bterm getName] -> bit] } continue
  set ys {}
  foreach lane {0 1 2 3} {
    lappend ys [pin_y req${lane}_$bit]
  }
  set span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span > $widest } {
    set widest     $span
    set widest_bit $bit
  }
}
check [expr { [ord::dbu_to_microns $widest] <= $plan_request_span }] \
  "the four lanes' pins of every request bit within $plan_request_span um (widest [um $widest] um, $widest_bit)"

# ==============================================================================
# Routing layers
# ==============================================================================
set top_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
check [expr { $::env(MAX_ROUTING_LAYER) == $plan_top_layer }] \
  "flow setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), plan $plan_top_layer"

set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } { incr high_pins }
      if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
check [expr { $high_pins == 0 }] "no pin above $plan_top_layer ($high_pins found)"
check [expr { [lsort -unique $supply_layers] == $plan_top_layer }] \
  "supply pins on [lsort -unique $supply_layers], plan $plan_top_layer"

# ==============================================================================
# Scan chains
# ==============================================================================
# A chain is followed from scan_in[k] through each scan flop's SI and QN, and
# through buffers and inverters that repair may have put on the way, to
# scan_out[k]. Inversions are counted, so the chain's polarity is known.
proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend found [list flop $inst 0]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } continue
      foreach next [scan_next $output] {
        lassign $next kind object inversions
        if { [string match INV* $master] } { incr inversions }
        lappend found [list $kind $object $inversions]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm 0]
    }
  }
  return $found
}

# Follows a net back through buffers, and through clock gates for a clock,
# to the port that drives it.
proc source_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" } break
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKBUF)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_ins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
check [expr { $::env(CFM_SCAN_CHAINS) == $plan_chains && $scan_ins == $plan_chains }] \
  "flow setting CFM_SCAN_CHAINS is $::env(CFM_SCAN_CHAINS), $scan_ins scan inputs, plan $plan_chains"

set stitched 0
for { set chain 0 } { $chain < $plan_chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    check 0 "chain $chain has its scan input"
    continue
  }
  set net        [$bterm getNet]
  set length     0
  set inversions 0
  set roots      {}
  set ending     "nothing"
  while { 1 } {
    set next [scan_next $net]
    if { [llength $next] != 1 } {
      set ending "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object steps
    incr inversions $steps
    if { $kind == "port" } {
      set ending [$object getName]
      break
    }
    if { [info exists visited($object)] } {
      set ending "a loop at [$object getName]"
      break
    }
    set visited($object) $chain
    incr length
    incr inversions
    lappend roots [source_port [[$object findITerm CLK] getNet]]
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" } {
      set ending "an open QN at [$object getName]"
      break
    }
  }
  set roots [lsort -unique $roots]
  incr stitched $length
  check [expr { $ending == "scan_out\[$chain\]" }] \
    "chain $chain runs from scan_in\[$chain\] through $length flops to $ending"
  check [expr { $roots == "clk" }] "chain $chain is clocked from one port only ($roots)"
  check [expr { $inversions % 2 == 0 }] \
    "chain $chain inverts $inversions times, so scan_out\[$chain\] repeats scan_in\[$chain\]"
}

set scan_flops  0
set plain_flops {}
set enables     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [string match SDFH* $name] } {
    incr scan_flops
    lappend enables [source_port [[$inst findITerm SE] getNet]]
    if { ![info exists visited($inst)] } {
      lappend plain_flops "[$inst getName] (not on a chain)"
    }
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* $name] } {
    lappend plain_flops "[$inst getName] ($name)"
  }
}
foreach entry [lrange $plain_flops 0 4] {
  puts "  unscanned: $entry"
}
check [expr { $plain_flops == {} && $stitched == $scan_flops }] \
  "every flop is a scan flop on a chain ($stitched of $scan_flops stitched, [llength $plain_flops] left out)"
check [expr { [lsort -unique $enables] == $::env(CFM_SCAN_ENABLE) }] \
  "every scan flop takes its enable from [lsort -unique $enables], plan $::env(CFM_SCAN_ENABLE)"

# ==============================================================================
# Verdict
# ==============================================================================
if { $failures > 0 } {
  utl::error FLW 951 "[file tail $::env(CFM_CHECK_ODB)]: $failures plan checks failed."
}
puts "PASS: [file tail $::env(CFM_CHECK_ODB)] holds to the floorplan and scan plan."
