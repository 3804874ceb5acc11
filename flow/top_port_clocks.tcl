# ==============================================================================
# top_port_clocks.tcl
# Port registers' leaf drivers against their clock's mean arrival
# ==============================================================================
# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds each register on a port path within 5% of the period of
# that mean at every corner. On top run 28 at sign-off, nine of the lane
# front ends' input registers, behind their clock gates, saw clk 48.1 ps
# before the mean (at most 44.5 ps), and the worst setup path was one of
# them. On top run 29's global route the port registers spread from -32.5
# ps (the lane front ends' gated input registers) to +58.0 ps (defect
# interrupt registers that feed the AXI read data).
#
# Each leaf driver (clock gate or leaf buffer) with a port register that
# sees the clock more than port_clock_early ps before the mean at the slow
# corner, and none after it, gets delay buffers in front of its clock
# input, one a round. One with a port register more than port_clock_late
# ps after the mean moves its clock input up the tree a level at a time,
# at most three, and stops where a move would make its latest port
# register no earlier or the whole no better: the sum of squares of every
# port register's excess over the two limits. A raised driver loads the
# net above: on top run 30's tree, raises judged on their own driver alone
# made another lane front end's input gates 31 to 34 ps late, and the hold
# repair then put 209 buffers on lane input pin nets. Sourced by top_post_cts.tcl after the banks and aclk are placed
# on the tree, and on its own (CFM_CHECK_ODB) to report only.
set ::port_clock_early 15.0
set ::port_clock_late  25.0
set port_clock_rounds 3

set ::port_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# Instance names of the registers on port paths: those that capture from a
# lane or scan input and those that launch onto any output.
proc port_register_names { } {
  set names {}
  foreach port [get_ports -quiet {lane*_req_valid lane*_req_data[*] scan_in[*]}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if { [get_property $pin is_port] } continue
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if { [get_property $pin is_port] } continue
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# {clock {driver name {offsets}}}: each leaf driver's port registers'
# offsets from their clock's mean at the slow corner, in ps.
proc port_leaf_offsets { names } {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  foreach clock {clk aclk} {
    if { ![dict exists $latencies $clock] } continue
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      if { ![dict exists $corners slow] } continue
      set sum [expr { $sum + [dict get $corners slow] }]
      incr count
    }
    if { $count == 0 } continue
    set mean [expr { $sum / $count }]
    dict for {pin corners} [dict get $latencies $clock] {
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if { ![dict exists $names $inst_name] || ![dict exists $corners slow] } continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [net_driver_inst $net]
      if { $driver eq "" } continue
      set name   [$driver getName]
      set offset [expr { ([dict get $corners slow] - $mean) * 1e12 }]
      if { [dict exists $found $clock $name] } {
        dict set found $clock $name [linsert [dict get $found $clock $name] end $offset]
      } else {
        dict set found $clock $name [list $offset]
      }
    }
  }
  return $found
}


# Puts one delay buffer in front of a leaf driver's clock input.
proc delay_leaf { driver } {
  set block [ord::get_db_block]
  set input [clock_input $driver]
  set net   [$input getNet]
  set index [incr ::port_clock_delays]
  set buffer [odb::dbInst_create $block $::port_clock_buffer clkbuf_port_delay_$index]
  set extra  [odb::dbNet_create $block clknet_port_delay_$index]
  $extra setSigType CLOCK
  $input disconnect
  $input connect $extra
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $extra
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Moves a leaf driver's clock input to the input net of the tree buffer
# that drives it, and returns the net it left, or "" where there is none.
proc raise_leaf { driver } {
  set input [clock_input $driver]
  set net   [$input getNet]
  set above [net_driver_inst $net]
  if { $above eq "" || [$above findITerm A] == "NULL" || [llength [$net getITerms]] < 3 } {
    return ""
  }
  set parent [[$above findITerm A] getNet]
  if { [llength [$parent getBTerms]] > 0 } {
    return ""
  }
  $input disconnect
  $input connect $parent
  return $net
}

# Sum of squares of each port register's excess over the limits, in ps2
proc port_clock_penalty { offsets } {
  set penalty 0.0
  dict for {clock drivers} $offsets {
    dict for {name values} $drivers {
      foreach value $values {
        if { $value > $::port_clock_late } {
          set penalty [expr { $penalty + ($value - $::port_clock_late) ** 2 }]
        } elseif { $value < -$::port_clock_early } {
          set penalty [expr { $penalty + ($value + $::port_clock_early) ** 2 }]
        }
      }
    }
  }
  return $penalty
}

proc report_port_leaves { offsets title } {
  dict for {clock drivers} $offsets {
    set all {}
    dict for {driver values} $drivers {
      lappend all {*}$values
    }
    puts [format "Port clocks: %s %s, %d registers on port paths from %+.1f to %+.1f ps of the mean at the slow corner" \
      $title $clock [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    set ranges {}
    dict for {driver values} $drivers {
      lappend ranges [list $driver [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    foreach range [lrange [lsort -real -index 1 $ranges] 0 2] {
      puts [format "Port clocks: %s earliest %s, %d port registers from %+.1f to %+.1f ps" $title {*}[lrange $range 0 0] [lindex $range 3] [lindex $range 1] [lindex $range 2]]
    }
    foreach range [lrange [lsort -real -decreasing -index 2 $ranges] 0 2] {
      puts [format "Port clocks: %s latest %s, %d port registers from %+.1f to %+.1f ps" $title {*}[lrange $range 0 0] [lindex $range 3] [lindex $range 1] [lindex $range 2]]
    }
  }
}

set ::port_clock_delays 0
set port_names [port_register_names]
set offsets [port_leaf_offsets $port_names]
report_port_leaves $offsets before

if { ![info exists ::env(CFM_CHECK_ODB)] } {
  set block [ord::get_db_block]
  set raised 0
  # A raised driver loads the net above, which can make its neighbours
  # later, so every move is judged on all port registers, and the drivers
  # are measured again after each round.
  for { set round 0 } { $round < $port_clock_rounds } { incr round } {
    set moves 0
    set offsets [port_leaf_offsets $port_names]
    set penalty [port_clock_penalty $offsets]
    dict for {clock drivers} $offsets {
      dict for {name values} $drivers {
        set offset [tcl::mathfunc::max {*}$values]
        if { $offset <= $::port_clock_late } continue
        set driver [$block findInst $name]
        set start  $offset
        set levels 0
        while { $offset > $::port_clock_late && $levels < 3 } {
          set left [raise_leaf $driver]
          if { $left eq "" } break
          set moved [port_leaf_offsets $port_names]
          set now   [tcl::mathfunc::max {*}[dict get $moved $clock $name]]
          set after [port_clock_penalty $moved]
          if { $now >= $offset || $after >= $penalty } {
            set input [clock_input $driver]
            $input disconnect
            $input connect $left
            break
          }
          set offset  $now
          set penalty $after
          incr levels
        }
        incr raised $levels
        incr moves $levels
        puts [format "Port clocks: round %d, %s %+.1f ps, %+.1f at %d levels up" $round $name $start $offset $levels]
      }
    }
    if { $moves == 0 } break
  }
  for { set round 0 } { $round < $port_clock_rounds } { incr round } {
    set offsets [port_leaf_offsets $port_names]
    set delayed 0
    dict for {clock drivers} $offsets {
      dict for {name values} $drivers {
        if { [tcl::mathfunc::min {*}$values] >= -$::port_clock_early || [tcl::mathfunc::max {*}$values] > 0.0 } continue
        delay_leaf [$block findInst $name]
        incr delayed
      }
    }
    puts "Port clocks: round $round, a delay buffer in front of $delayed leaf drivers"
    if { $delayed == 0 } break
  }
  set offsets [port_leaf_offsets $port_names]
  report_port_leaves $offsets after
  puts "Port clocks: $raised levels raised, $::port_clock_delays delay buffers"
}
