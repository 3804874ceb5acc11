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

proc guide { name boxes cells } {
  upvar #0 guide_claimed claimed
  set members 0
  set moved   0
  foreach inst $cells {
    if { $inst == "NULL" || [[$inst getMaster] isBlock] || [dict exists $claimed $inst] } continue
    dict set claimed $inst $name
    incr members

    # nearest place that keeps the whole cell inside one of the boxes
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
    if { $distance > 0 } {
      $inst setLocation [dbu [expr { $place_x - $width / 2 }]] [dbu [expr { $place_y - $height / 2 }]]
      incr moved
    }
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
# North end: AXI4-Lite slave and reset synchronizers
# ==============================================================================
# The indirect engine and the defect interrupt logic are placed freely. At
# the north end the engine's one-cycle handshake with the scheduler crossed
# 400 um each way (-807 ps), and the defect events from row 3 crossed 700 um
# into the aclk side (-165 ps). Their paths to the AXI slave are crossings of
# the two clocks, which have a period of clk between edges at the least.
# The box's depth follows from its cells' area at half the density of the
# rows.
set north_units [concat [top_units cfm_axi_regs] [top_units cfm_reset_sync]]
set north_cells [unit_cells $north_units]

set north_area 0.0
foreach inst $north_cells {
  set master [$inst getMaster]
  set north_area [expr { $north_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set north_y1 [expr { $fp::die_height - $fp::core_margin }]
set north_y0 [expr { $north_y1 - $north_area / (0.5 * ($inner_x1 - $inner_x0)) }]

guide north [list [list $inner_x0 $north_y0 $inner_x1 $north_y1]] $north_cells

# ==============================================================================
# Rows: fan-out and return registers beside their banks
# ==============================================================================
# Each row's registers take a strip along both edges of the spine, next to
# the banks' pins. The mouths of the channels, mouth_clear above and below
# each, stay free for the lane registers.
set row_guide_width 8.0

for { set row 0 } { $row < 4 } { incr row } {
  set y0 [expr { $row == 3 ? $fp::row_y0($row) : $fp::row_y0($row) + $fp::mouth_clear }]
  set y1 [expr { $row == 0 ? $north_y0 : $fp::row_y1($row) - $fp::mouth_clear }]

  set cells [unit_cells u_fanout_$row]
  foreach bank [list [expr { 2 * $row }] [expr { 2 * $row + 1 }]] {
    foreach iterm [[$block findInst u_bank_$bank] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend cells {*}[registers_after [$iterm getNet] 4]
      }
    }
  }
  guide row_$row [list \
    [list $inner_x0 $y0 [expr { $inner_x0 + $row_guide_width }] $y1] \
    [list [expr { $inner_x1 - $row_guide_width }] $y0 $inner_x1 $y1]] $cells
}

# ==============================================================================
# Channel mouths: lane input and output registers
# ==============================================================================
# A lane pin in the north, middle or south third of the lane span reaches the
# spine through channel 0, 1 or 2, and its register stands at that channel's
# mouth on its own side of the spine.
set mouth_depth 12.0
set third [expr { ($fp::lane_y1 - $fp::lane_y0) / 3.0 }]

foreach side {east west} {
  for { set channel 0 } { $channel < 3 } { incr channel } {
    set mouth($side,$channel) {}
  }
}

foreach bterm [$block getBTerms] {
  if { ![string match lane* [$bterm getName]] } continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set side [expr { [$box xMin] > [dbu [expr { $fp::die_width / 2 }]] ? "east" : "west" }]
  set channel [expr { min(2, max(0, int(($fp::lane_y1 - $y) / $third))) }]

  if { [$bterm getIoType] eq "INPUT" } {
    lappend mouth($side,$channel) {*}[registers_after [$bterm getNet] 4]
  } else {
    lappend mouth($side,$channel) {*}[registers_before [$bterm getNet] 4]
  }
}

for { set channel 0 } { $channel < 3 } { incr channel } {
  set y0 [expr { $fp::channel_y0($channel) - $fp::mouth_clear + $fp::row_halo }]
  set y1 [expr { $fp::channel_y1($channel) + $fp::mouth_clear - $fp::row_halo }]
  guide mouth_east_$channel [list [list [expr { $inner_x1 - $mouth_depth }] $y0 $inner_x1 $y1]] $mouth(east,$channel)
  guide mouth_west_$channel [list [list $inner_x0 $y0 [expr { $inner_x0 + $mouth_depth }] $y1]] $mouth(west,$channel)
}
