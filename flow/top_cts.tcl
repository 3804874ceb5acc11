# ==============================================================================
# top_cts.tcl
# Leaf drivers of the top's clock trees, placed at their loads
# ==============================================================================
# Every register and MA macro gets its clock from a leaf driver beside it,
# as on the bank: a clock gate for gated registers, a buffer for the
# free-running ones and for each MA macro. The tree builder then balances
# one tree a clock over these drivers and the banks' clock pins, and builds
# nothing below the drivers. The banks stay direct sinks, so that the tree
# allows for the clock latency that their Liberty views give.
#
# Left to itself, the tree builder put the MA macros and the clock gates on
# the banks' macro tree and built a subtree of three levels under each
# gate. The gates then saw the clock 275 ps before their registers, which
# every enable path paid (-542 ps at the slow corner before repair).
source [file join [file dirname [info script]] top_reach.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set vt    $::env(PRIMARY_VT_TAG)

# Twenty-four flops and their wires load a leaf driver with about 20 fF,
# and a leaf spans no more than 30 um, as on the bank.
set leaf_size    24
set leaf_span    [ord::microns_to_dbu 30]
set gate_master  [$db findMaster ICGx4_ASAP7_75t_$vt]
set leaf_master  [$db findMaster BUFx5_ASAP7_75t_$vt]
set port_master  [$db findMaster BUFx6f_ASAP7_75t_$vt]
set macro_master [$db findMaster BUFx12f_ASAP7_75t_$vt]

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Splits a list of {iterm x y} in halves across its longer side until no
# part has more than size members or a half-perimeter over span.
proc split_clusters { members size span } {
  if { [llength $members] <= 1 } {
    return [list $members]
  }
  set xs [lsort -integer -index 1 $members]
  set ys [lsort -integer -index 2 $members]
  set width  [expr { [lindex $xs end 1] - [lindex $xs 0 1] }]
  set height [expr { [lindex $ys end 2] - [lindex $ys 0 2] }]
  if { [llength $members] <= $size && $width + $height <= $span } {
    return [list $members]
  }
  set sorted [expr { $width >= $height ? $xs : $ys }]
  set half   [expr { [llength $sorted] / 2 }]
  return [concat [split_clusters [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
                 [split_clusters [lrange $sorted $half end] $size $span]]
}

proc centre { members } {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]]
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Moves the members' clock pins to a new net driven by driver's output.
proc hang_cluster { members driver output name } {
  set net [new_clock_net $name]
  [$driver findITerm $output] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre $members] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc loads_of { net } {
  set members {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    lappend members [list $iterm {*}[pin_location $iterm]]
  }
  return $members
}

# ==============================================================================
# MA macros
# ==============================================================================
# Each macro's buffer stands just outside the macro, level with its pin.
set macros 0
foreach clock {clk aclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match fakeram_* [[$inst getMaster] getName]] } continue

    lassign [pin_location $iterm] pin_x pin_y
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 2.5]
    if { $pin_x <= ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr { [$box xMin] - $gap - [$macro_master getWidth] }]
    } else {
      set x [expr { [$box xMax] + $gap }]
    }

    set buffer [odb::dbInst_create $block $macro_master "clkleaf_macro_$macros"]
    [$buffer findITerm A] connect $clock_net
    hang_cluster [list [list $iterm $x $pin_y]] $buffer Y "clknet_macro_$macros"
    incr macros
  }
}
if { $macros == 0 } {
  utl::error FLW 960 "No MA macro clock pin found."
}

# ==============================================================================
# Clock gates
# ==============================================================================
# A gate with more loads than a leaf takes is cloned, each copy with the
# same clock, enable and test enable, and each standing at its part.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set gate_copies 0
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  set loads  [loads_of $output]
  if { $loads == {} } continue
  $inst swapMaster $gate_master

  set copy 0
  foreach members [split_clusters $loads $leaf_size $leaf_span] {
    if { $copy == 0 } {
      lassign [centre $members] x y
      $inst setLocation $x $y
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$copy"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      hang_cluster $members $gate GCLK "[$output getName]_$copy"
      incr gate_copies
    }
    incr copy
  }
}

# ==============================================================================
# Free-running registers
# ==============================================================================
# Input registers, whose data pin is fed by a port or its input buffer,
# form leaves of their own, with a stronger buffer: their hold check counts
# from the mean clock arrival with no delay outside.
proc fed_by_port { inst } {
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    return 0
  }
  set net [$data getNet]
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set input [[$iterm getInst] findITerm A]
      return [expr { $input != "NULL" && [$input getNet] != "NULL" && [llength [[$input getNet] getBTerms]] > 0 }]
    }
  }
  return 0
}

set leaves 0
set input_count 0
set register_count 0
foreach clock {clk aclk} {
  set clock_net [[$block findBTerm $clock] getNet]
  set inputs {}
  set registers {}
  foreach member [loads_of $clock_net] {
    set inst   [[lindex $member 0] getInst]
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } continue
    if { [fed_by_port $inst] } {
      lappend inputs $member
    } else {
      lappend registers $member
    }
  }
  incr input_count    [llength $inputs]
  incr register_count [llength $registers]

  foreach members [split_clusters $inputs $leaf_size $leaf_span] {
    if { $members == {} } continue
    set buffer [odb::dbInst_create $block $port_master "clkleaf_input_$leaves"]
    [$buffer findITerm A] connect $clock_net
    hang_cluster $members $buffer Y "clknet_input_$leaves"
    incr leaves
  }
  foreach members [split_clusters $registers $leaf_size $leaf_span] {
    if { $members == {} } continue
    set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$leaves"]
    [$buffer findITerm A] connect $clock_net
    hang_cluster $members $buffer Y "clknet_leaf_$leaves"
    incr leaves
  }
}

# ==============================================================================
# Legal places and supplies
# ==============================================================================
detailed_placement
global_connect

puts "Clock: $macros macro leaves, [llength $gates] clock gates and $gate_copies copies, $leaves register leaves"
puts "Clock: $input_count input registers and $register_count other free-running registers"
