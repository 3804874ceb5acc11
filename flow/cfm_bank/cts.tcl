# ==============================================================================
# cts.tcl
# Leaf drivers of the clock tree, placed at their loads
# ==============================================================================
# Every register and macro gets its clock from a leaf driver beside it: a
# clock gate for gated registers, a buffer for the free-running ones and for
# each macro. The tree builder then balances one tree over these drivers
# alone and builds nothing below them.
#
# Left to itself, the tree builder hangs the clock gates and macros near
# the root and builds a subtree under each gate. The gates then saw the
# clock 100 to 150 ps before their registers, which cost that much on every
# enable path, and the macros were clocked 50 ps after the flops that feed
# them, which took 5,548 hold buffers on the first tree.

set block     [ord::get_db_block]
set db        [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# Twenty flops and their wires load a leaf driver with about 20 fF. The
# gate and buffer below then have nearly equal delay (35 ps at typical)
# and a clock slew under 50 ps. Sparse registers made leaves of 45 um
# half-perimeter on the first trees, which were 25 ps late, so a leaf also
# spans no more than leaf_span.
set leaf_size   24
set leaf_span   [ord::microns_to_dbu 30]
set gate_master [$db findMaster ICGx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set leaf_master [$db findMaster BUFx5_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# The input registers' hold check counts from the mean clock arrival with
# no delay outside, so their leaves are faster by 8 ps.
set port_master [$db findMaster BUFx6f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# The macro pin takes 25 fF. A BUFx8 there clocked the macros 10 ps after
# the gated registers that feed them, so their leaf is a BUFx12f.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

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
  set xs [lsort -integer -index 1 $members]
  set ys [lsort -integer -index 2 $members]
  set width  [expr { [lindex $xs end 1] - [lindex $xs 0 1] }]
  set height [expr { [lindex $ys end 2] - [lindex $ys 0 2] }]
  if { [llength $members] <= 1 || ([llength $members] <= $size && $width + $height <= $span) } {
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
# Macros
# ==============================================================================
# Each macro's buffer stands just outside its keep-out, level with the pin.
set macros 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } continue

  lassign [pin_location $iterm] pin_x pin_y
  set box  [$inst getBBox]
  set halo [[$inst getHalo] xMin]
  if { $pin_x <= [$box xMin] } {
    set x [expr { [$box xMin] - $halo - [$macro_master getWidth] }]
  } else {
    set x [expr { [$box xMax] + $halo }]
  }

  set buffer [odb::dbInst_create $block $macro_master "clkleaf_macro_$macros"]
  [$buffer findITerm A] connect $clock_net
  hang_cluster [list [list $iterm $x $pin_y]] $buffer Y "clknet_macro_$macros"
  incr macros
}

# ==============================================================================
# Clock gates
# ==============================================================================
# A gate with more loads than a leaf takes is cloned, each copy with the
# same clock, enable and test enable, and each standing at its part.
set gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } continue
  set clusters [split_clusters [loads_of [[$inst findITerm GCLK] getNet]] $leaf_size $leaf_span]

  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  set copy 0
  foreach members $clusters {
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
  incr gates
}

# ==============================================================================
# Free-running registers
# ==============================================================================
# Input registers, whose data pin is fed by a port or its input buffer,
# form leaves of their own.
proc fed_by_port { inst } {
  set net [[$inst findITerm D] getNet]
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

set inputs {}
set registers {}
foreach member [loads_of $clock_net] {
  set inst   [[lindex $member 0] getInst]
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } continue
  if { [fed_by_port $inst] } {
    lappend inputs $member
  } else {
    lappend registers $member
  }
}

set leaves 0
foreach members [split_clusters $inputs $leaf_size $leaf_span] {
  set buffer [odb::dbInst_create $block $port_master "clkleaf_input_$leaves"]
  [$buffer findITerm A] connect $clock_net
  hang_cluster $members $buffer Y "clknet_input_$leaves"
  incr leaves
}
foreach members [split_clusters $registers $leaf_size $leaf_span] {
  set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$leaves"]
  [$buffer findITerm A] connect $clock_net
  hang_cluster $members $buffer Y "clknet_leaf_$leaves"
  incr leaves
}

# ==============================================================================
# Legal places and supplies
# ==============================================================================
detailed_placement
global_connect

puts "Clock: $macros macro leaves, $gates clock gates and $gate_copies copies, $leaves register leaves"
puts "Clock: [llength $inputs] input registers and [llength $registers] other free-running registers"
