# ==============================================================================
# top_guides.tcl
# Placement regions of the spine's units
# ==============================================================================
# Runs after scan insertion, which replaces every flop by a new instance. A
# region keeps its members inside, and global placement keeps all other
# cells out of it as well, so the regions cover little more than their
# members need and leave the spine's middle to the lane fronts, scheduler
# and crossbar. A cell joins the first region that claims it, in the order
# below.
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

# every cell of the given units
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
# Regions
# ==============================================================================
set ::guide_claimed [dict create]

proc guide { name boxes cells } {
  upvar #0 guide_claimed claimed
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst $cells {
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $claimed $inst] } continue
    $group addInst $inst
    dict set claimed $inst $name
    incr members
  }
  puts [format "Guide %-14s %5d cells in %d boxes of %.0f um2, first (%.1f %.1f) to (%.1f %.1f) um" \
          $name $members [llength $boxes] $area {*}[lindex $boxes 0]]
}

set inner_x0 [expr { $fp::spine_x0 + $fp::row_halo }]
set inner_x1 [expr { $fp::spine_x1 - $fp::row_halo }]

# ==============================================================================
# North end: control, indirect engine, interrupt, reset synchronizers
# ==============================================================================
# Its depth follows from its cells' area at half the density of the rows.
set north_units [concat \
  [top_units cfm_axi_regs] [top_units cfm_indirect] [top_units cfm_defect_irq] [top_units cfm_reset_sync]]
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
