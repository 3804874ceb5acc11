# ==============================================================================
# top_post_cts.tcl
# Banks and aclk balanced against clk, then repair
# ==============================================================================
set block  [ord::get_db_block]
set db     [ord::get_db]
set vt_tag $::env(PRIMARY_VT_TAG)

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ==============================================================================
# Timing of the tree
# ==============================================================================
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Banks against the registers around them
# ==============================================================================
# A bank's registers see the clock later than its pin by the clock tree
# path of its slow view. The tree builder allowed for less of it, and left
# the banks' registers 135 ps after the top's mean at the slow corner. Each
# bank's clock pin is moved up the tree by the number of levels that
# brings its registers nearest the mean arrival at the spine registers that
# face it, which the boundary skew check compares them with. The top's mean
# served before, and left banks 4 and 5 about 90 ps early against their
# own spine registers in top run 19's flat timing.
set view [open $::env(CFM_BANK_SLOW)]
if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> bank_latency] } {
  utl::error FLW 963 "No clock tree path in [file tail $::env(CFM_BANK_SLOW)]."
}
close $view

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cfm_bank" } {
    lappend banks $inst
  }
}

# Clock pins of the spine registers that drive a bank's request and
# configuration pins or take its response and defect pins
proc register_clocks { pins } {
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [string is true [get_property $clock_pin is_register_clock]] } {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc facing_clocks { bank } {
  set name  [$bank getName]
  set found {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if { [get_property $pin direction] == "input" && [regexp {^(req|cfg)} $port] } {
      set found [dict merge $found [register_clocks [get_fanin -to $pin -startpoints_only -flat]]]
    } elseif { [get_property $pin direction] == "output" && [regexp {^(rsp|defect)} $port] } {
      set found [dict merge $found [register_clocks [get_fanout -from $pin -endpoints_only -flat]]]
    }
  }
  if { [dict size $found] == 0 } {
    utl::error FLW 966 "No spine register faces $name."
  }
  return [dict values $found]
}

foreach bank $banks {
  set ::facing($bank) [facing_clocks $bank]
}

proc bank_lag { bank latency } {
  set sum 0.0
  foreach clock_pin $::facing($bank) {
    set sum [expr { $sum + [get_property $clock_pin arrival_max_rise] }]
  }
  set arrival [get_property [get_pins [$bank getName]/clk] arrival_max_rise]
  return [expr { $arrival + $latency - $sum / [llength $::facing($bank)] }]
}

# The levels are chosen from the timing before any move, since a move
# leaves the timer's arrivals stale until the next full update. The time
# skipped by a move is the pin's arrival less that at the new driver's
# input, wires included, which are long on the trunk. A bank left late
# cannot be mended, while one left early gets delay buffers below, so a
# level that leaves the bank more than 10 ps late counts only where no
# other does: the nearest level alone left banks up to 61 ps late on top
# run 20.
proc move_cost { lag } {
  return [expr { $lag > 10.0 ? 1000.0 + $lag : abs($lag) }]
}

set moves {}
foreach bank $banks {
  set pin  [$bank findITerm clk]
  set lag  [bank_lag $bank $bank_latency]
  set best [list [move_cost $lag] [$pin getNet] 0]
  set net  [$pin getNet]
  set arrival [get_property [get_pins [$bank getName]/clk] arrival_max_rise]
  set levels 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [$driver findITerm A] == "NULL" } break
    set skipped [expr { $arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] }]
    set net [[$driver findITerm A] getNet]
    incr levels
    if { [move_cost [expr { $lag - $skipped }]] < [lindex $best 0] } {
      set best [list [move_cost [expr { $lag - $skipped }]] $net $levels]
    }
  }
  lappend moves $bank [lindex $best 1] [lindex $best 2] $lag
}
foreach {bank net levels lag} $moves {
  if { $levels == 0 } continue
  set pin [$bank findITerm clk]
  $pin disconnect
  $pin connect $net
}
estimate_parasitics -placement
foreach {bank net levels lag} $moves {
  puts [format "Clock: %s registers %+.1f ps from their spine registers at the slow corner, %+.1f after %d levels up" \
    [$bank getName] $lag [bank_lag $bank $bank_latency] $levels]
}

# A bank whose registers still see the clock early gets buffers in front
# of its clock pin, since moves up the tree only make a bank earlier.
set ::bank_delay_master [$db findMaster BUFx12f_ASAP7_75t_$vt_tag]

proc delay_bank { bank count } {
  set buffers {}
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found x y
  for { set index 0 } { $index < $count } { incr index } {
    set name  "[$bank getName]_clk_delay_[incr ::bank_delays]"
    set net   [$pin getNet]
    set extra [new_clock_net clknet_$name]
    set buffer [odb::dbInst_create [ord::get_db_block] $::bank_delay_master clkbuf_$name]
    $pin disconnect
    $pin connect $extra
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $extra
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

set ::bank_delays 0
foreach bank $banks {
  set lag [bank_lag $bank $bank_latency]
  if { $lag > -10.0 } continue
  set buffer [lindex [delay_bank $bank 1] 0]
  estimate_parasitics -placement
  set step [expr { [bank_lag $bank $bank_latency] - $lag }]

  # One buffer takes 30 to 55 ps, so a bank nearer than half of that keeps
  # its pin as it was. A buffer also unloads the tree's net above, which
  # can speed the bank's spine registers up as much.
  if { $step <= 0 || abs($lag + $step) >= abs($lag) } {
    set pin   [$bank findITerm clk]
    set extra [$pin getNet]
    set net   [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    $pin disconnect
    $pin connect $net
    odb::dbNet_destroy $extra
    estimate_parasitics -placement
    puts [format "Clock: %s registers %+.1f ps from their spine registers, no buffer" [$bank getName] $lag]
    continue
  }
  set count [expr { round(-$lag / $step) - 1 }]
  if { $count > 0 } {
    delay_bank $bank $count
    estimate_parasitics -placement
  }
  puts [format "Clock: %s registers %+.1f ps from their spine registers, %+.1f after %d buffers" \
    [$bank getName] $lag [bank_lag $bank $bank_latency] [expr { $count + 1 }]]
}

# ==============================================================================
# aclk against clk
# ==============================================================================
# aclk's tree is small and near its port, while clk's reaches the south
# end, so aclk arrives early by most of clk's insertion delay, which every
# path between the domains pays. Buffers in front of aclk's tree bring its
# mean arrival at the registers to clk's, at the slow corner.
proc domain_gap { } {
  return [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }]
}

# Hooks are sourced inside a procedure, so what delay_aclk shares is global.
set ::delay_master [$db findMaster BUFx4_ASAP7_75t_$vt_tag]
set ::aclk_port    [$block findBTerm aclk]
set ::aclk_delays  0

# Puts count buffers between the aclk port and its tree, or takes -count
# of them out again, nearest the port first.
proc delay_aclk { count } {
  set block    [ord::get_db_block]
  set port     $::aclk_port
  set port_box [$port getBBox]
  for { set index 0 } { $index < $count } { incr index } {
    set root   [$port getNet]
    set buffer [odb::dbInst_create $block $::delay_master clkbuf_aclk_delay_$::aclk_delays]
    set net    [new_clock_net clknet_aclk_delay_$::aclk_delays]
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$port_box xMin] [expr { [$port_box yMin] - [ord::microns_to_dbu 3] }]
    $buffer setPlacementStatus PLACED
    incr ::aclk_delays
  }
  for { set index 0 } { $index < -$count && $::aclk_delays > 0 } { incr index } {
    set root   [$port getNet]
    set buffer [[lindex [$root getITerms] 0] getInst]
    set net    [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbNet_destroy $net
    incr ::aclk_delays -1
  }
  estimate_parasitics -placement
}

# Each measurement walks every register, so the chain is sized from the
# mean delay of the buffers so far, and corrected twice at most.
set gap [domain_gap]
puts "Clock: aclk [format %.1f $gap] ps ahead of clk before balancing"
set start $gap
if { $gap > 0 } {
  delay_aclk 1
  for { set round 0 } { $round < 3 } { incr round } {
    set gap  [domain_gap]
    set step [expr { ($start - $gap) / $::aclk_delays }]
    if { $step <= 0 } {
      utl::error FLW 962 "Buffers in front of aclk's tree delayed it by [format %.1f $step] ps each."
    }
    set change [expr { round($gap / $step) }]
    if { $change == 0 } break
    delay_aclk $change
  }
  set gap [domain_gap]
}
puts "Clock: $::aclk_delays buffers in front of aclk, which arrives [format %.1f $gap] ps ahead of clk"
global_connect

# ==============================================================================
# Budgets and repair
# ==============================================================================
# The tree before repair is kept for the clock reports.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Each clock gate's enable now drives all its copies, up to 85 fF and 580 ps
# of slew on one gate, which repair_design buffers ahead of timing repair.
estimate_parasitics -placement
repair_design_helper
source [file join [file dirname [info script]] post_cts.tcl]

# ==============================================================================
# Tree figures
# ==============================================================================
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_clock_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_cts_clock_latency.rpt
