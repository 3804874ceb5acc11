# ==============================================================================
# top_scan_stitch.tcl
# Scan chains and scan enable tree of the spine
# ==============================================================================
# Chains 0 to 7 run from the north edge through the banks of one column,
# rows 0 to 3 (the RTL connects them). The spine's clk flops are added at
# their south end: each chain leaves its row 3 bank, climbs the spine
# through a slice of its own on the bank's side, and ends at its scan_out pin
# on the north edge. Chain 8 holds the aclk flops alone, in a loop from and
# back to the north edge. Each stage inverts, so a spine segment of odd
# length ends on an inverter.

set block [ord::get_db_block]

# Lanes of about ten rows keep each hop within a few microns.
set lane_height 2.7

proc port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 961 "The design has no port $name."
  }
  return $bterm
}

# Follows the clock pin's net back through clock gates and buffers to a port.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } break
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# South to north in lanes, each lane in turn west to east and back.
proc serpentine { flops lane_height } {
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 2 }]]
  set lanes {}
  foreach flop $flops {
    dict lappend lanes [expr { int(([lindex $flop 2] - $bottom) / $lane_height) }] $flop
  }
  set order {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    set direction [expr { $lane % 2 ? "-decreasing" : "-increasing" }]
    lappend order {*}[lsort -real $direction -index 1 [dict get $lanes $lane]]
  }
  return $order
}

# Down the western half and back up the eastern half, for a chain that
# starts and ends at the north edge.
proc loop { flops lane_height } {
  set flops [lsort -real -index 1 $flops]
  set half  [expr { [llength $flops] / 2 }]
  set down  [lreverse [serpentine [lrange $flops 0 [expr { $half - 1 }]] $lane_height]]
  set up    [serpentine [lrange $flops $half end] $lane_height]
  return [concat $down $up]
}

# Stitches flops from a net through SI and QN, and moves the port onto the
# segment's end. A tie cell left without a load goes with its net.
proc stitch { net order port_name } {
  set block [ord::get_db_block]

  # New names carry no brackets. Sign-off's parasitics reader did not find
  # scan_out[8]_buffer, a top-level name with a bus index inside it, and
  # its power and IR checks stopped there (top run 19).
  set stem [string map {[ _ ] {}} $port_name]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
  }

  set last [lindex $order end 0]
  if { [llength $order] % 2 == 1 } {
    set inverter [odb::dbInst_create $block \
      [[ord::get_db] findMaster INVx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] "${stem}_inverter"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "${stem}_inverted"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
  }

  # Every port has a buffer of its own, and the chain end gets one here.
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] "${stem}_buffer"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${stem}_buffered"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  set bterm [port $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net

  # The port's old net stays in the chain when a bank's chain feeds the
  # spine's flops through it. It must lose the port's name, which
  # write_verilog would otherwise give to both nets.
  if { $old_net != "NULL" && [$old_net getName] eq $port_name } {
    $old_net rename "${stem}_bank"
  }
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# ==============================================================================
# Spine scan flops by clock and side
# ==============================================================================
# The clk flops are shared evenly between the two columns' chains: the
# eastern half of them by position goes to chains 0 to 3.
set spine {}
set axi   {}

foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set flop [list $inst {*}[center $inst]]
  switch [clock_root $inst] {
    clk     { lappend spine $flop }
    aclk    { lappend axi $flop }
    default { utl::error FLW 962 "Scan flop [$inst getName] is clocked from neither clk nor aclk." }
  }
}

set spine [lsort -real -decreasing -index 1 $spine]
set half  [expr { [llength $spine] / 2 }]
set east  [lrange $spine 0 [expr { $half - 1 }]]
set west  [lrange $spine $half end]

# ==============================================================================
# Chains
# ==============================================================================
# Chains 0 to 3 leave bank 6, east of the spine, and 4 to 7 leave bank 7.
# Each side's flops are cut into four slices of equal count by position.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

foreach {side flops first_chain} [list east $east 0 west $west 4] {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  for { set slice 0 } { $slice < 4 } { incr slice } {
    set chain [expr { $first_chain + $slice }]
    set members [lrange $flops [expr { $slice * $total / 4 }] [expr { ($slice + 1) * $total / 4 - 1 }]]
    set order [serpentine $members $lane_height]

    set bank_net [[port "scan_out\[$chain\]"] getNet]
    stitch $bank_net $order "scan_out\[$chain\]"

    puts "Scan: chain $chain takes [llength $order] $side spine flops after its banks"
    puts $report "chain $chain $side spine flops [llength $order] inverter [expr { [llength $order] % 2 }]"
    foreach flop $order {
      puts $report "  [[lindex $flop 0] getName]"
    }
  }
}

# The RTL leaves scan_in[8] without a load, so its net may be missing.
set scan_in [port "scan_in\[8\]"]
if { [$scan_in getNet] == "NULL" } {
  $scan_in connect [odb::dbNet_create $block "scan_in\[8\]"]
}
set order [loop $axi $lane_height]
stitch [$scan_in getNet] $order "scan_out\[8\]"
puts "Scan: chain 8 has [llength $order] aclk flops"
puts $report "chain 8 aclk flops [llength $order] inverter [expr { [llength $order] % 2 }]"
foreach flop $order {
  puts $report "  [[lindex $flop 0] getName]"
}

close $report

# ==============================================================================
# Scan enable tree
# ==============================================================================
# Global placement left the scan enable alone (top_scan_hold.tcl). Its pins
# are now split by location into tiles, and each tile gets a buffer at the
# middle of its pins, so that repair sees nets of tens of pins.
set tile_size 12.0

set enable_net [[port $::env(CFM_SCAN_ENABLE)] getNet]
unset_dont_touch [get_nets [$enable_net getName]]
unset_case_analysis [get_ports $::env(CFM_SCAN_ENABLE)]

set tiles [dict create]
foreach iterm [$enable_net getITerms] {
  if { ![$iterm isInputSignal] } continue
  lassign [center [$iterm getInst]] x y
  dict lappend tiles "[expr { int($x / $tile_size) }],[expr { int($y / $tile_size) }]" [list $iterm $x $y]
}

# A tile holds up to about 86 enables. On release run 3 a BUFx4 drove them
# at 261 to 318 ps on placement parasitics, under the repair's limit, and
# at 324 to 377 ps after global routing (2,275 of its 2,639 slew pins).
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set index 0
dict for {tile pins} $tiles {
  set x [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins] }]
  set y [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins] }]
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$index"]
  set net [odb::dbNet_create $block "scan_enable_tile_$index"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Scan: scan enable split into $index tiles of $tile_size um"
