# ==============================================================================
# top_post_cts.tcl
# Banks and aclk balanced against clk, then repair
# ==============================================================================
set block  [ord::get_db_block]
set db     [ord::get_db]
set vt_tag $::env(PRIMARY_VT_TAG)

# A leaf hung far from the tree moves to the nearest branch end. The tree's
# shape is then checked before anything is balanced or repaired: a leaf
# still far from its tree buffer stops the stage here.
source [file join [file dirname [info script]] top_tree_rehang.tcl]
source [file join [file dirname [info script]] top_tree_check.tcl]

# ==============================================================================
# Lane pin nets
# ==============================================================================
# Each lane pin's net runs along the strip beside the bank columns, which
# has no rows, to its port buffer at a channel's outer end. A buffer that a
# repair puts on that net can only be legalized into the spine or another
# channel's end, and the net then crosses a bank, where the top has M7
# alone: on top run 30 the hold repair after the tree put 209 hold buffers
# on lane input pin nets, two of them at the spine's west edge level with
# their pins, and global routing could not clear the overflow over the
# bank. The placement's repairs had left every lane pin net as one wire
# (328 inputs and 520 outputs on run 30). The repairs from here on leave
# them so, and buffer behind the port buffers instead.
set lane_pin_nets 0
foreach bterm [$block getBTerms] {
  if { ![string match lane* [$bterm getName]] } continue
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } continue
  $net setDoNotTouch 1
  incr lane_pin_nets
}
puts "Lane pins: $lane_pin_nets pin nets kept as one wire from pin to port buffer"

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

# Mean of the early and late clock tree path of a bank view, in ps
proc view_clock_path { path } {
  set view [open $path]
  set text [read $view]
  close $view
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late] ||
       ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early] } {
    utl::error FLW 968 "No clock tree path in [file tail $path]."
  }
  return [expr { ($early + $late) / 2.0 }]
}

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

# Each bank is tried at every level of the tree above its clock pin, up
# to the trunk's repeaters, and left where its registers come nearest the
# mean arrival at the spine registers that face it, each place measured. A
# bank left late cannot be mended, while one left early gets delay buffers
# below, 30 to 55 ps each, so lateness counts double and earliness a
# quarter. Levels chosen from the skipped time alone, without the wire from
# the new driver to the bank's pin, left banks 0, 1, 6 and 7 31 to 42 ps
# late on the third try of top run 22.
proc move_cost { lag } {
  return [expr { $lag > 0.0 ? 2.0 * $lag : -$lag / 4.0 }]
}

# A moved bank hangs from its new net through a buffer of its own beside
# that net's driver, which drives the wire to the bank's pin. Tied to the
# net directly, the pin and its wire loaded trunk nets with up to 65 fF and
# slowed the half of the tree below them by 80 to 120 ps at the fast
# corner (top run 23, before this buffer): the spine's registers then
# missed hold by up to 150 ps, and the repair stopped 57.5 ps short after
# 2,836 buffers.
set ::bank_tap_master [$db findMaster BUFx12f_ASAP7_75t_$vt_tag]

# The wire from the tap to the bank's pin gets a repeater every 120 um.
# Unrepeated, the wire's delay grew with the square of its length, so that
# every level above banks 6 and 7 left them later, not earlier (top run
# 24: +72 and +76 ps at best, +290 to +690 ps from the trunk's repeaters
# 460 to 660 um away). On run 24's tree, chains of 120 um segments brought
# both banks within 3 ps three levels up; segments of 60 and 90 um arrived
# later at every level, by the delay of their extra repeaters.
set ::bank_tap_segment [ord::microns_to_dbu 120.0]
set ::tap_repeaters [dict create]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Takes the repeaters off a bank's tap wire, so that the tap drives the pin.
proc unrepeat_bank { bank } {
  set name [$bank getName]
  if { ![dict exists $::tap_repeaters $name] } return
  set tap [[ord::get_db_block] findInst clkbuf_${name}_tap]
  set pin [$bank findITerm clk]
  $pin disconnect
  $pin connect [[$tap findITerm Y] getNet]
  foreach repeater [dict get $::tap_repeaters $name] {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  dict unset ::tap_repeaters $name
}

# Repeaters along the tap's wire, across first and then along, in order
# from the tap to the bank's pin.
proc repeat_bank { bank } {
  set block [ord::get_db_block]
  set name  [$bank getName]
  set tap   [$block findInst clkbuf_${name}_tap]
  set pin   [$bank findITerm clk]
  lassign [$tap getLocation] x0 y0
  lassign [$pin getAvgXY] found x1 y1
  set across [expr { abs($x1 - $x0) }]
  set length [expr { $across + abs($y1 - $y0) }]
  set repeaters {}
  for { set index 1 } { $index * $::bank_tap_segment < $length } { incr index } {
    set step [expr { $index * $::bank_tap_segment }]
    if { $step <= $across } {
      set x [expr { $x0 + ($x1 > $x0 ? $step : -$step) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? $step - $across : $across - $step) }]
    }
    set repeater [odb::dbInst_create $block $::bank_tap_master clkbuf_${name}_tap_$index]
    set net [new_clock_net clknet_${name}_tap_$index]
    set upstream [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr { int($x) }] [expr { int($y) }]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  if { $repeaters != {} } {
    dict set ::tap_repeaters $name $repeaters
  }
}

proc tap_bank { bank net } {
  set block [ord::get_db_block]
  set name  [$bank getName]
  set tap   [$block findInst clkbuf_${name}_tap]
  if { $tap == "NULL" } {
    set pin [$bank findITerm clk]
    set tap [odb::dbInst_create $block $::bank_tap_master clkbuf_${name}_tap]
    set tap_net [new_clock_net clknet_${name}_tap]
    $pin disconnect
    $pin connect $tap_net
    [$tap findITerm Y] connect $tap_net
  } else {
    unrepeat_bank $bank
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect $net
  set box [[net_driver $net] getBBox]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED
  repeat_bank $bank
}

proc untap_bank { bank home } {
  set block [ord::get_db_block]
  set tap   [$block findInst clkbuf_[$bank getName]_tap]
  if { $tap == "NULL" } return
  unrepeat_bank $bank
  set tap_net [[$tap findITerm Y] getNet]
  set pin [$bank findITerm clk]
  $pin disconnect
  $pin connect $home
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
}

foreach bank $banks {
  set home [[$bank findITerm clk] getNet]
  set lag  [bank_lag $bank $bank_latency]
  set best [list [move_cost $lag] 0 $home $lag]
  set tried [list [format %+.1f $lag]]
  set net    $home
  set levels 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { $driver eq "" || [$driver findITerm A] == "NULL" } break
    set net [[$driver findITerm A] getNet]
    if { [llength [$net getBTerms]] > 0 } break
    incr levels
    tap_bank $bank $net
    estimate_parasitics -placement
    set moved [bank_lag $bank $bank_latency]
    lappend tried [format %+.1f $moved]
    if { [move_cost $moved] < [lindex $best 0] } {
      set best [list [move_cost $moved] $levels $net $moved]
    }
  }
  lassign $best cost levels net moved
  if { $levels == 0 } {
    untap_bank $bank $home
  } else {
    tap_bank $bank $net
  }
  estimate_parasitics -placement
  puts [format "Clock: %s registers %+.1f ps from their spine registers at the slow corner, %+.1f at %d levels up (tried %s)" \
    [$bank getName] $lag [bank_lag $bank $bank_latency] $levels [join $tried " "]]
}

# A bank whose registers still see the clock early gets buffers in front
# of its clock pin, since moves up the tree only make a bank earlier. A
# bank on a tap gets them in front of the tap, where the wire is short: at
# its pin, behind the tap's long wire, a buffer split the wire's delay and
# made banks 0 and 1 no later (top run 23, second tree), which were left
# 110 and 126 ps early.
set ::bank_delay_master [$db findMaster BUFx12f_ASAP7_75t_$vt_tag]

proc delay_bank { bank count } {
  set buffers {}
  set pin [$bank findITerm clk]
  set tap [[ord::get_db_block] findInst clkbuf_[$bank getName]_tap]
  if { $tap != "NULL" } {
    set pin [$tap findITerm A]
  }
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
    set pin [$bank findITerm clk]
    set tap [$block findInst clkbuf_[$bank getName]_tap]
    if { $tap != "NULL" } {
      set pin [$tap findITerm A]
    }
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
# Banks at both corners
# ==============================================================================
# The places above are chosen at the slow corner. A tap's wire scales less
# between the corners than the cells do, so a bank on a long tap that meets
# its spine registers at the slow corner came out 13 to 27 ps later than
# them at the fast one (release run 2's tree on placement parasitics),
# and up to 22 ps apart after routing, against the boundary skew limit of
# 8 ps. Closer repeaters put more of the tap's delay in cells. Each bank's
# repeater spacing and delay count are therefore chosen together, for the
# offset nearest the target at the worse of the two corners. The target is
# +8 ps, because on release run 2 the routed offsets read 4 to 15 ps (9.6
# on average) below those of the tree on placement parasitics at both
# corners.
set ::bank_view_latency(slow) [view_clock_path $::env(CFM_BANK_SLOW)]
set ::bank_view_latency(fast) [view_clock_path $::env(CFM_BANK_FAST)]
set bank_skew_target 8.0
set tap_segments     {120 100 80 70 60 50}

proc corner_arrival { pin corner } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times clk $corner] } {
    utl::error FLW 967 "No clk arrival at [get_full_name $pin] at the $corner corner."
  }
  return [expr { [dict get $times clk $corner] * 1e12 }]
}

proc spine_means { bank } {
  sta::worst_slack_cmd max
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach clock_pin $::facing($bank) {
      set sum [expr { $sum + [corner_arrival $clock_pin $corner] }]
    }
    dict set means $corner [expr { $sum / [llength $::facing($bank)] }]
  }
  return $means
}

# The spine registers' arrivals stay as they are while a bank's own tap
# changes, because the tap's input is the only load on the tree's net.
proc corner_offsets { bank means } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins [$bank getName]/clk]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr { [corner_arrival $pin $corner] + $::bank_view_latency($corner) - [dict get $means $corner] }]
  }
  return $offsets
}

proc bank_delay_count { bank } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "clkbuf_[$bank getName]_clk_delay_*" [$inst getName]] } { incr count }
  }
  return $count
}

# Takes every delay buffer off a bank's clock path.
proc undelay_bank { bank } {
  set block [ord::get_db_block]
  set tap [$block findInst clkbuf_[$bank getName]_tap]
  set pin [expr { $tap != "NULL" ? [$tap findITerm A] : [$bank findITerm clk] }]
  while { 1 } {
    set driver [net_driver [$pin getNet]]
    if { $driver eq "" || ![string match "clkbuf_[$bank getName]_clk_delay_*" [$driver getName]] } break
    set extra [$pin getNet]
    set net   [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $extra
    $pin connect $net
  }
}

proc set_bank_tap { bank segment delays } {
  set ::bank_tap_segment [ord::microns_to_dbu $segment]
  if { [[ord::get_db_block] findInst clkbuf_[$bank getName]_tap] != "NULL" } {
    unrepeat_bank $bank
    repeat_bank $bank
  }
  undelay_bank $bank
  if { $delays > 0 } {
    delay_bank $bank $delays
  }
}

proc corner_cost { offsets target } {
  return [expr { max(abs([dict get $offsets slow] - $target), abs([dict get $offsets fast] - $target)) }]
}

foreach bank $banks {
  set means  [spine_means $bank]
  set delays [bank_delay_count $bank]
  set start  [corner_offsets $bank $means]
  set best   [list [corner_cost $start $bank_skew_target] 120 $delays $start]
  set segments {120}
  if { [$block findInst clkbuf_[$bank getName]_tap] != "NULL" } {
    set segments $tap_segments
  }
  foreach segment $segments {
    foreach count [list [expr { $delays - 1 }] $delays [expr { $delays + 1 }]] {
      if { $count < 0 || ($segment == 120 && $count == $delays) } continue
      set_bank_tap $bank $segment $count
      set offsets [corner_offsets $bank $means]
      if { [corner_cost $offsets $bank_skew_target] < [lindex $best 0] } {
        set best [list [corner_cost $offsets $bank_skew_target] $segment $count $offsets]
      }
    }
  }
  lassign $best cost segment count offsets
  set_bank_tap $bank $segment $count
  set ::bank_tap_segment [ord::microns_to_dbu 120.0]
  estimate_parasitics -placement
  puts [format "Clock: %s %+.1f ps slow, %+.1f fast from its spine registers, was %+.1f and %+.1f; repeaters every %d um, %d delay buffers" \
    [$bank getName] [dict get $offsets slow] [dict get $offsets fast] [dict get $start slow] [dict get $start fast] $segment $count]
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
# Port registers against the mean
# ==============================================================================
source [file join [file dirname [info script]] top_port_clocks.tcl]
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

# repair_design leaves a driver that is a little over its limit as it was:
# on release run 3's tree it reported 65 nets repaired, and the 65 fan-out
# inverters stayed at 320 to 353 ps. Inverters and buffers still over half
# the limit are sized up one step a round, ahead of the timing repairs,
# which then see their loads. Clock buffers keep their size.
set slew_target 160.0
set strengths   [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind strength fast vt] } {
      dict lappend strengths $kind$fast$vt [list $strength $master]
    }
  }
}

proc stronger_master { strengths master } {
  if { ![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind strength fast vt] } {
    return NULL
  }
  foreach member [lsort -integer -index 0 [dict get $strengths $kind$fast$vt]] {
    if { [lindex $member 0] > $strength } {
      return [lindex $member 1]
    }
  }
  return NULL
}

set sized 0
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clkbuf* [file tail $name]] || [string match clkload* [file tail $name]] } continue
    if { ![regexp {^(INV|BUF)x} [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch] } continue
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] ne "SIGNAL" } continue
    set pin [get_pins -quiet $name/Y]
    if { $pin eq "" || [llength [get_property $pin clocks]] > 0 || [get_property $pin slew_max] <= $slew_target } continue
    set master [stronger_master $strengths [$inst getMaster]]
    if { $master == "NULL" } continue
    $inst swapMaster $master
    incr changed
  }
  incr sized $changed
  if { $changed == 0 } break
}
puts "Design rules: $sized inverters and buffers sized up, to [format %.0f $slew_target] ps"

# Larger inverters load their own drivers more.
estimate_parasitics -placement
repair_design_helper

# ==============================================================================
# Hold at the scan inputs
# ==============================================================================
# A scan input's budget counts from its clock's mean arrival, and its first
# flop can see the clock much later. On the third try of top run 22, aclk
# reached the AXI slave's first scan flop 85 ps after its mean; the hold
# repair then spent 44 minutes putting three to five buffers in front of
# that flop and taking them out again, and stopped 37.3 ps short (RSZ-0064).
# Each scan input whose hold slack at the fast corner is short of the flow's
# margin gets a chain of buffers in front of its first flop here, sized from
# the shortfall, before the repair.
set ::clock_tree_built 1
read_sdc $::env(CFM_SDC_FILE)
estimate_parasitics -placement
set hold_cell   BUFx2_ASAP7_75t_$vt_tag
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_step    9.0   ;# ps a buffer adds at the fast corner, about
set ::scan_hold_buffers 0
for { set round 0 } { $round < 4 } { incr round } {
  set short 0
  foreach port [get_ports scan_in*] {
    foreach path [find_timing_paths -path_delay min -from $port -corner fast -group_path_count 1] {
      set slack [expr { [$path slack] * 1e12 }]
      if { $slack >= $hold_margin } continue
      incr short
      set load  [$path pin]
      set count [expr { int(ceil(($hold_margin - $slack) / $hold_step)) }]
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set where [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for { set index 0 } { $index < $count } { incr index } {
        incr ::scan_hold_buffers
        insert_buffer -buffer_cell $hold_cell -load_pins [list $load] -location $where \
          -buffer_name scan_hold_$::scan_hold_buffers -net_name scan_hold_net_$::scan_hold_buffers
      }
      puts [format "Hold: %s to %s %.1f ps at the fast corner, %d buffers in front" \
        [get_full_name $port] [get_full_name $load] $slack $count]
    }
  }
  if { $short == 0 } break
  estimate_parasitics -placement
}
if { $short > 0 } {
  utl::warn FLW 960 "$short scan inputs still short of the hold margin after $round rounds of buffers."
}
puts "Hold: $::scan_hold_buffers buffers in front of the scan inputs' first flops"

# ==============================================================================
# Hold between neighbours of a scan chain
# ==============================================================================
# A chain stitched by place joins flops on distant branches of the tree. On
# top run 23 the hold repair stopped 54.9 and 57.5 ps short on one such hop
# (u_crossbar/g_lane[2].sel_copy_q[40]/SI), on which it looped for most of
# its 843 and 1,577 s. A flop's scan input whose hold slack at the fast
# corner is more than 30 ps short of the margin gets its buffers here, as
# the scan inputs do, and the repair takes the rest.
set hop_buffers 0
set hop_pins    0
set hop_paths [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -corner fast \
                 -group_path_count 400 -endpoint_path_count 1 -slack_max [expr { $hold_margin - 30.0 }]]
foreach path $hop_paths {
  set slack [expr { [$path slack] * 1e12 }]
  if { $slack >= $hold_margin - 30.0 } continue
  incr hop_pins
  set load  [$path pin]
  set count [expr { int(ceil(($hold_margin - $slack) / $hold_step)) }]
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  set where [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set index 0 } { $index < $count } { incr index } {
    incr ::scan_hold_buffers
    incr hop_buffers
    insert_buffer -buffer_cell $hold_cell -load_pins [list $load] -location $where \
      -buffer_name scan_hold_$::scan_hold_buffers -net_name scan_hold_net_$::scan_hold_buffers
  }
}
estimate_parasitics -placement
puts "Hold: $hop_buffers buffers in front of $hop_pins scan inputs of flops more than 30 ps short"

# The repair after the tree keeps a setup margin for what the routes add
# (CFM_CTS_SETUP_MARGIN in config.mk); the bank's repair, which shares
# post_cts.tcl, keeps none.
set ::env(SETUP_SLACK_MARGIN) $::env(CFM_CTS_SETUP_MARGIN)
puts "Repair: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
source [file join [file dirname [info script]] post_cts.tcl]

# ==============================================================================
# Tree figures
# ==============================================================================
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_clock_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_cts_clock_latency.rpt
