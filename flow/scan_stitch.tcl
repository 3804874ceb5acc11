# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed position
# ==============================================================================
# The scan flops are split into chains by height, north first, and each chain
# runs through lanes of its band in a serpentine that starts and ends at the
# west edge, where the scan pins are. scan_in[k] feeds chain k and its last
# flop drives scan_out[k] through a buffer.

set block  [ord::get_db_block]
set chains $::env(CFM_SCAN_CHAINS)

# Lanes of about ten rows keep each hop within a few microns.
set lane_height 2.7

proc find_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "The design has no port $name."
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

# ==============================================================================
# Scan flops and their clock
# ==============================================================================
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set root [clock_root $inst]
  if { $root != "clk" } {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from '$root', not from clk."
  }
  lappend flops [list $inst {*}[center $inst]]
}
set flops [lsort -real -decreasing -index 2 $flops]

# ==============================================================================
# Chains
# ==============================================================================
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total  [llength $flops]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first  [expr { $chain * $total / $chains }]
  set last   [expr { ($chain + 1) * $total / $chains - 1 }]
  set band   [lrange $flops $first $last]
  set top    [lindex $band 0 2]
  set bottom [lindex $band end 2]

  # An even number of lanes brings the chain back to the west edge.
  set lanes [expr { max(2, 2 * int(ceil(($top - $bottom) / (2 * $lane_height)))) }]
  set lane_span [expr { ($top - $bottom) / $lanes + 1e-6 }]
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set members($lane) {}
  }
  foreach flop $band {
    set lane [expr { min($lanes - 1, int(($top - [lindex $flop 2]) / $lane_span)) }]
    lappend members($lane) $flop
  }

  set order {}
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    if { $lane % 2 == 0 } {
      lappend order {*}[lsort -real -increasing -index 1 $members($lane)]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $members($lane)]
    }
  }

  # Stitch from scan_in[k] through SI and QN. The flow's port buffering
  # leaves the scan inputs out, and a chain's first flop can stand 110 um
  # from its pin (bank run 19: scan_in[0] into a flop at the north end, with
  # no buffer between and hold missed by 9 ps at SS), so each scan input
  # gets a buffer at its pin.
  set scan_in [find_port "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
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

  # Each stage inverts, so a chain of odd length ends on an inverter, and
  # scan_out[k] then repeats scan_in[k] as many cycles later as it has flops.
  set length [llength $order]
  if { $length % 2 == 1 } {
    set last_inst [lindex $order end 0]
    set inverter [odb::dbInst_create $block \
      [[ord::get_db] findMaster INVx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$last_inst getLocation]
    $inverter setPlacementStatus PLACED
  }

  # The RTL ties scan_out low, so the flow put no buffer on it. The chain
  # reaches the port through a buffer of its own, as every other port has
  # one, and the tie cell goes once it drives nothing.
  set scan_out [find_port "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  $scan_out disconnect
  $scan_out connect $net

  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts "Scan: chain $chain has $length flops in $lanes lanes, [[lindex $order 0 0] getName] first"
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length inverter [expr { $length % 2 }]"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
}

close $report

# New inverters, and the placer's own buffers, join the supplies.
global_connect
