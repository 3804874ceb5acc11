# ==============================================================================
# top_guides.tcl
# Guided places of the spine's port and row registers
# ==============================================================================
# Runs after global placement. Each guided cell that global placement put
# outside its boxes moves to the nearest place inside them, and detailed
# placement legalizes it there. The same boxes as placement regions made
# global placement diverge twice (its wire length grew tenfold once the
# regions had converged), so the spine is placed freely first. A cell joins
# the first guide that claims it, in the order below.
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

# ==============================================================================
# Queries
# ==============================================================================
# The synthesized netlist keeps the hierarchy, so the module of each unit of
# cfm_top is read from its instance there.
proc top_units { module } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  regexp {\nmodule cfm_top[ (].*?\nendmodule} $text top
  set names [regexp -all -inline -line "^\\s+\\\\?${module}(?:\\\$\\S*)?\\s+(\\S+)\\s*\\(" $top]
  set units {}
  foreach {line name} $names {
    lappend units $name
  }
  return $units
}

# Every cell of the given units
proc unit_cells { units } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach unit $units {
      if { [string match "$unit/*" [$inst getName]] } {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Registers reached from a net through at most depth combinational cells,
# forwards to the registers that capture from it or backwards to those that
# launch onto it.
proc registers_after { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } continue
    if { [$master isSequential] } {
      lappend found $inst
    } elseif { $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[registers_after [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

proc registers_before { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } continue
    if { [$master isSequential] } {
      lappend found $inst
    } elseif { $depth > 0 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend found {*}[registers_before [$input getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

# ==============================================================================
# Guides
# ==============================================================================
set ::guide_claimed [dict create]

# Moves a cell to the nearest place that keeps it whole inside one of the
# boxes, and returns 1 if it moved.
proc guide_cell { inst boxes } {
  set outline [$inst getBBox]
  set width   [ord::dbu_to_microns [$outline getDX]]
  set height  [ord::dbu_to_microns [$outline getDY]]
  set x [expr { [ord::dbu_to_microns [$outline xMin]] + $width / 2 }]
  set y [expr { [ord::dbu_to_microns [$outline yMin]] + $height / 2 }]
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set place_x [expr { min(max($x, $x0 + $width / 2), $x1 - $width / 2) }]
    set place_y [expr { min(max($y, $y0 + $height / 2), $y1 - $height / 2) }]
    set distance [expr { abs($place_x - $x) + abs($place_y - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $place_x $place_y]
    }
  }
  lassign $best distance place_x place_y
  if { $distance == 0 } {
    return 0
  }
  $inst setLocation [dbu [expr { $place_x - $width / 2 }]] [dbu [expr { $place_y - $height / 2 }]]
  return 1
}

# Claims a cell for a guide unless an earlier guide has it.
proc claim { inst name } {
  upvar #0 guide_claimed claimed
  if { $inst == "NULL" || [[$inst getMaster] isBlock] || [dict exists $claimed $inst] } {
    return 0
  }
  dict set claimed $inst $name
  return 1
}

proc guide { name boxes cells } {
  set members 0
  set moved   0
  foreach inst $cells {
    if { ![claim $inst $name] } continue
    incr members
    incr moved [guide_cell $inst $boxes]
  }

  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  puts [format "Guide %-14s %5d cells, %5d moved, %d boxes of %.0f um2 from (%.1f %.1f) to (%.1f %.1f) um" \
          $name $members $moved [llength $boxes] $area {*}[lindex $boxes 0]]
}

set inner_x0 [expr { $fp::spine_x0 + $fp::row_halo }]
set inner_x1 [expr { $fp::spine_x1 - $fp::row_halo }]

# ==============================================================================
# North end: AXI4-Lite slave, defect interrupts and reset synchronizers
# ==============================================================================
# The indirect engine is placed freely. At the north end its one-cycle
# handshake with the scheduler crossed 400 um each way (-807 ps). The
# defect interrupt logic registers its events on clk first, so it stands
# here with the slave and keeps aclk's sinks together. Placed freely, its
# cells spread from 165 to 862 um up the spine and drew aclk's root buffer
# to 523 um, and the slave's gated registers saw aclk 147 ps after its
# mean, which hold repair could not make up at the AXI inputs (-83.0 ps at
# FF after the tree, top run 26).
# The box's depth follows from its cells' area at a quarter of the rows'
# density. At half, repair and hold buffers filled it, and all 363 of run
# 19's detailed routing violations lay there, under the AXI pins.
set north_units [concat [top_units cfm_axi_regs] [top_units cfm_defect_irq] [top_units cfm_reset_sync]]
set north_cells [unit_cells $north_units]

set north_area 0.0
foreach inst $north_cells {
  set master [$inst getMaster]
  set north_area [expr { $north_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set north_y1 [expr { $fp::die_height - $fp::core_margin }]
set north_y0 [expr { $north_y1 - $north_area / (0.25 * ($inner_x1 - $inner_x0)) }]

guide north [list [list $inner_x0 $north_y0 $inner_x1 $north_y1]] $north_cells

# Global placement leaves nearly all of these cells south of the box (2,813
# of 2,897 on top run 38), and the guide moves each onto the box's nearest
# edge, so they stood on its southern edge: with the guide so, the 5.4 um
# band above that edge held 1.0 to 2.7 times its area in cells between
# x 87.9 and 136.5 um on top run 38's global placement, and the
# routes there left the units' nets beside the supply's via stacks on every
# run from top run 26 to 37 (y 844 to 854 um on run 37). The guided cells
# now spread over the whole box, each keeping its order among them: they
# take the box's depth evenly by area from north to south, in bands about
# ten rows deep, and each band's width evenly by area from west to east.
proc spread_box { name x0 y0 x1 y1 } {
  set entries {}
  set total 0.0
  dict for {inst owner} $::guide_claimed {
    if { $owner ne $name } continue
    set bbox [$inst getBBox]
    set width  [ord::dbu_to_microns [$bbox getDX]]
    set height [ord::dbu_to_microns [$bbox getDY]]
    set cx [expr { [ord::dbu_to_microns [$bbox xMin]] + $width / 2 }]
    set cy [expr { [ord::dbu_to_microns [$bbox yMin]] + $height / 2 }]
    lappend entries [list $cy $cx [expr { $width * $height }] $inst $width $height]
    set total [expr { $total + $width * $height }]
  }
  if { $total <= 0 } {
    utl::error FLW 1004 "Guide $name has no cells to spread."
  }
  set bands [expr { max(1, int(round(($y1 - $y0) / (10 * $::fp::row_height)))) }]
  set band_depth [expr { ($y1 - $y0) / $bands }]

  # Bands from north to south, each taking an equal share of the area
  set members [dict create]
  set above 0.0
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    set area [lindex $entry 2]
    set band [expr { min($bands - 1, int(($above + $area / 2) / $total * $bands)) }]
    dict lappend members $band $entry
    set above [expr { $above + $area }]
  }

  set travel 0.0
  dict for {band list} $members {
    set band_area 0.0
    foreach entry $list {
      set band_area [expr { $band_area + [lindex $entry 2] }]
    }
    set band_y1 [expr { $y1 - $band * $band_depth }]
    set band_y0 [expr { $band_y1 - $band_depth }]
    # North to south within the band by the cells' order
    set above 0.0
    foreach entry [lsort -real -decreasing -index 0 $list] {
      lassign $entry cy cx area inst width height
      set y [expr { $band_y1 - ($above + $area / 2) / $band_area * $band_depth }]
      set y [expr { min(max($y, $band_y0 + $height / 2), $band_y1 - $height / 2) }]
      dict set new_y $inst $y
      set above [expr { $above + $area }]
    }
    # West to east across the box by the cells' order
    set west 0.0
    foreach entry [lsort -real -increasing -index 1 $list] {
      lassign $entry cy cx area inst width height
      set x [expr { $x0 + ($west + $area / 2) / $band_area * ($x1 - $x0) }]
      set x [expr { min(max($x, $x0 + $width / 2), $x1 - $width / 2) }]
      set west [expr { $west + $area }]
      set y [dict get $new_y $inst]
      set travel [expr { $travel + abs($x - $cx) + abs($y - $cy) }]
      $inst setLocation [dbu [expr { $x - $width / 2 }]] [dbu [expr { $y - $height / 2 }]]
    }
  }
  puts [format "Guide %-14s %5d cells spread over (%.1f %.1f) to (%.1f %.1f) um in %d bands, %.1f um on average" \
          $name [llength $entries] $x0 $y0 $x1 $y1 $bands [expr { $travel / [llength $entries] }]]
}
spread_box north $inner_x0 $north_y0 $inner_x1 $north_y1

# ==============================================================================
# Rows: fan-out and return registers level with the banks' pins
# ==============================================================================
# Every register that a bank pin reaches within four cells stands level with
# that pin, in a strip beside the bank. Placed freely along the row, these
# registers drew their wires along the bank's edge, and the one column of
# routing cells that holds the pins overflowed by about 70 tracks a cell
# (top run 15). The row's other fan-out cells take the strip over the pins'
# span.
set row_guide_width 8.0
set pin_slack       0.5

# In front of an MA macro the 3 um gap to the bank holds no row, so the
# strip for those pins starts past the macro.
set ::ma_spans {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign [fp::ma_slot $lane] ma_x ma_y orient
  lappend ::ma_spans [list [expr { $lane < 2 ? "east" : "west" }] \
    [expr { $ma_y - $fp::row_halo }] [expr { $ma_y + $fp::ma_height + $fp::row_halo }] \
    [expr { $ma_x - $fp::row_halo }] [expr { $ma_x + $fp::ma_width + $fp::row_halo }]]
}

proc pin_strip { side pin_y x0 x1 } {
  set width [expr { $x1 - $x0 }]
  foreach span $::ma_spans {
    lassign $span ma_side y0 y1 ma_x0 ma_x1
    if { $ma_side != $side || $pin_y < $y0 || $pin_y > $y1 } continue
    if { $side == "east" } {
      return [list [expr { $ma_x0 - $width }] $ma_x0]
    }
    return [list $ma_x1 [expr { $ma_x1 + $width }]]
  }
  return [list $x0 $x1]
}

# The strip over a pin span, cut where an MA macro stands in front of it
proc strip_boxes { side y0 y1 x0 x1 } {
  set cuts [list $y0 $y1]
  foreach span $::ma_spans {
    lassign $span ma_side span_y0 span_y1
    if { $ma_side != $side } continue
    foreach y [list $span_y0 $span_y1] {
      if { $y > $y0 && $y < $y1 } { lappend cuts $y }
    }
  }
  set cuts [lsort -real $cuts]
  set boxes {}
  for { set index 1 } { $index < [llength $cuts] } { incr index } {
    set low  [lindex $cuts [expr { $index - 1 }]]
    set high [lindex $cuts $index]
    lassign [pin_strip $side [expr { ($low + $high) / 2.0 }] $x0 $x1] box_x0 box_x1
    lappend boxes [list $box_x0 $low $box_x1 $high]
  }
  return $boxes
}

for { set row 0 } { $row < 4 } { incr row } {
  set pinned  0
  set moved   0
  set strips  {}
  foreach bank [list [expr { 2 * $row }] [expr { 2 * $row + 1 }]] {
    if { $bank % 2 == 0 } {
      set x0 [expr { $inner_x1 - $row_guide_width }]
      set x1 $inner_x1
    } else {
      set x0 $inner_x0
      set x1 [expr { $inner_x0 + $row_guide_width }]
    }
    set pin_y0 {}
    set pin_y1 {}
    # A net on several pins of the bank (the lanes share one request) stands
    # level with their mean.
    set bank_inst [$block findInst u_bank_$bank]
    set done [dict create]
    foreach iterm [$bank_inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [dict exists $done $net] } continue
      dict set done $net 1
      set sum   0.0
      set count 0
      foreach other [$net getITerms] {
        if { [$other getInst] != $bank_inst } continue
        lassign [$other getAvgXY] found pin_x other_y
        if { !$found } continue
        set sum [expr { $sum + [ord::dbu_to_microns $other_y] }]
        incr count
      }
      if { $count == 0 } continue
      set pin_y [expr { $sum / $count }]
      set pin_y0 [expr { $pin_y0 == {} ? $pin_y : min($pin_y0, $pin_y) }]
      set pin_y1 [expr { $pin_y1 == {} ? $pin_y : max($pin_y1, $pin_y) }]

      if { [$iterm isOutputSignal] } {
        set registers [registers_after $net 4]
      } else {
        set registers [registers_before $net 4]
      }
      lassign [pin_strip [expr { $bank % 2 == 0 ? "east" : "west" }] $pin_y $x0 $x1] box_x0 box_x1
      set box [list $box_x0 [expr { $pin_y - $pin_slack }] $box_x1 [expr { $pin_y + $pin_slack }]]
      foreach inst $registers {
        if { ![claim $inst row_$row] } continue
        incr pinned
        incr moved [guide_cell $inst [list $box]]
      }
    }
    if { $pin_y0 == {} } {
      utl::error FLW 977 "Bank u_bank_$bank has no placed signal pin."
    }
    lappend strips {*}[strip_boxes [expr { $bank % 2 == 0 ? "east" : "west" }] \
      [expr { $pin_y0 - $fp::row_halo }] [expr { $pin_y1 + $fp::row_halo }] $x0 $x1]
  }
  puts [format "Guide row_%d pins     %5d registers level with their bank pins, %5d moved" $row $pinned $moved]
  guide row_$row $strips [unit_cells u_fanout_$row]
}

# ==============================================================================
# Channel mouths: lane input and output registers
# ==============================================================================
# Every lane output uses the middle channel, so that each bank's return data
# runs towards the middle only. With the outputs split over all three
# channels by pin place, every bank's return data ran both north and south,
# and about 1,000 crossbar nets crossed the spine's middle band. Inputs of
# the northern lane of each edge use channel 0, and those of the southern
# lane the middle channel. A lane's req_valid reaches the lookup enables at
# the middle within a cycle: through channel 2 its path ran some 400 um and
# missed setup by 156.5 ps after the tree (top run 20). On the 1:4 outline
# the southern lanes' request pins stand 6 to 60 um north of the middle
# channel and 150 to 210 um north of channel 2. Through channel 2, their
# strip wires were long enough that the repairs buffered them, and with no
# rows in the strip the buffers were legalized into the spine, so that the
# nets ran pin, spine, port end and spine again: on top run 29's global
# route those inputs had 4 to 60 ps of setup slack at SS against 100 to
# 150 ps for the unbuffered ones, and on run 28 at sign-off the worst
# (lane1_req_data[62]) took 466 ps from its port to its register and
# missed by 90.9 ps. Run 29's global route has about 135 nets across each
# half of the middle channel, so the southern lanes' 97 inputs a side fit.
set mouth_depth 12.0
set lane_middle [expr { ($fp::lane_y0 + $fp::lane_y1) / 2.0 }]

proc nearest_channel { y } {
  set best {}
  for { set channel 0 } { $channel < 3 } { incr channel } {
    set middle [expr { ($::fp::channel_y0($channel) + $::fp::channel_y1($channel)) / 2.0 }]
    if { $best == {} || abs($y - $middle) < [lindex $best 0] } {
      set best [list [expr { abs($y - $middle) }] $channel]
    }
  }
  return [lindex $best 1]
}

foreach side {east west} {
  for { set channel 0 } { $channel < 3 } { incr channel } {
    set mouth($side,$channel)        {}
    set port_buffers($side,$channel) {}
  }
}

foreach bterm [$block getBTerms] {
  if { ![string match lane* [$bterm getName]] } continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set side [expr { [$box xMin] > [dbu [expr { $fp::die_width / 2 }]] ? "east" : "west" }]

  if { [$bterm getIoType] eq "INPUT" && [string match lane*_req_valid [$bterm getName]] } {
    set channel [nearest_channel $y]
    lappend mouth($side,$channel) {*}[registers_after [$bterm getNet] 4]
  } elseif { [$bterm getIoType] eq "INPUT" } {
    set channel [expr { $y > $lane_middle ? 0 : 1 }]
    lappend mouth($side,$channel) {*}[registers_after [$bterm getNet] 4]
  } else {
    set channel 1
    lappend mouth($side,1) {*}[registers_before [$bterm getNet] 4]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend port_buffers($side,$channel) [$iterm getInst]
  }
}

for { set channel 0 } { $channel < 3 } { incr channel } {
  set y0 [expr { $fp::channel_y0($channel) - $fp::mouth_clear + $fp::row_halo }]
  set y1 [expr { $fp::channel_y1($channel) + $fp::mouth_clear - $fp::row_halo }]
  guide mouth_east_$channel [list [list [expr { $inner_x1 - $mouth_depth }] $y0 $inner_x1 $y1]] $mouth(east,$channel)
  guide mouth_west_$channel [list [list $inner_x0 $y0 [expr { $inner_x0 + $mouth_depth }] $y1]] $mouth(west,$channel)
}


# ==============================================================================
# Lane port buffers at the outer ends of their channels
# ==============================================================================
# A lane pin level with a bank reaches the spine through a channel. With its
# port buffer level with the pin, the net to the register had no legal
# pattern route, and the router's first pass ran some 650 lane nets straight
# over the banks, whose area offers the top M7 alone (top runs 15 to 18).
# Each buffer stands in the strip and the first 12 um of its channel, so
# both of its nets have an L-shaped route on free layers.
for { set channel 0 } { $channel < 3 } { incr channel } {
  set y0 [expr { $fp::channel_y0($channel) + $fp::row_halo }]
  set y1 [expr { $fp::channel_y1($channel) - $fp::row_halo }]
  guide ports_east_$channel [list [list [expr { $fp::east_x1 - $fp::port_depth }] $y0 \
    [expr { $fp::die_width - $fp::core_margin }] $y1]] $port_buffers(east,$channel)
  guide ports_west_$channel [list [list $fp::core_margin $y0 \
    [expr { $fp::west_x0 + $fp::port_depth }] $y1]] $port_buffers(west,$channel)
}

# ==============================================================================
# Outside the spine: no other logic
# ==============================================================================
# Global placement pulls the lane fronts' first stages out to the pins, into
# the strips outside the bank columns and along the channels, and the guides
# above then take only their input registers to the mouths. In top run 17,
# 682 cells were left in the strips. In top run 19, about 1,400 cells of
# lane fronts 1 and 3 lay along the middle channel, which carries every
# lane output, and their clock gates saw the clock up to 100 ps late. Each
# other cell outside the spine's columns (in a strip, a channel or over a
# bank) moves to the mean place of the cells that it connects to, three
# times over, and then into the spine.
proc strip_cell { inst } {
  set outline [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$outline xMin] + [$outline xMax]) / 2 }]]
  return [expr { $x < $::fp::spine_x0 || $x > $::fp::spine_x1 }]
}

set strip_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$inst isFixed] } continue
  if { [strip_cell $inst] && [claim $inst strips] } {
    lappend strip_cells $inst
  }
}

set spine_box [list $inner_x0 $fp::core_margin $inner_x1 [expr { $fp::die_height - $fp::core_margin }]]
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $strip_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } continue
        set box [$other_inst getBBox]
        set sum_x [expr { $sum_x + [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
        set sum_y [expr { $sum_y + [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
        incr count
      }
    }
    if { $count == 0 } continue
    set box [$inst getBBox]
    set width  [ord::dbu_to_microns [$box getDX]]
    set height [ord::dbu_to_microns [$box getDY]]
    $inst setLocation [dbu [expr { $sum_x / $count - $width / 2 }]] [dbu [expr { $sum_y / $count - $height / 2 }]]
  }
}

set moved 0
foreach inst $strip_cells {
  incr moved [guide_cell $inst [list $spine_box]]
}
puts [format "Guide strips         %5d cells moved from outside the spine, %d of them clamped into it" \
        [llength $strip_cells] $moved]
