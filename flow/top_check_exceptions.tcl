# ==============================================================================
# top_check_exceptions.tcl
# Unclocked resets and held clock-gate test enables
# ==============================================================================
# Sourced by check_placed.tcl after the SDC, with fail defined by the caller.
#
# An input without an input delay fails unless CFM_CHECK_UNCLOCKED names it
# and a bound (set_max_delay) times a path from it. The top's resets have no
# clock and are bounded so, as the port budgets of the specification say.
# An endpoint that only such an input reaches passes on the same terms.
#
# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, and leaves every register behind it and every output that they feed
# unconstrained, while sign-off times them. For a port named in
# CFM_CHECK_GATE_TEST, the case is moved from the port onto each load other
# than a clock-gate test enable. The mode is then unchanged except at those
# enables, and the check still fails on any endpoint left unconstrained but
# those enables, which carry the port's constant.

set ::released_pins {}
set ::excused [dict create]

proc excuse { kind } {
  dict incr ::excused $kind
}

proc report_exceptions_seen { } {
  dict for {kind count} $::excused {
    puts "Note: $count $kind"
  }
}

proc unclocked_ports { } {
  return [expr { [info exists ::env(CFM_CHECK_UNCLOCKED)] ? $::env(CFM_CHECK_UNCLOCKED) : {} }]
}

proc check_unclocked_input { port } {
  if { [info exists ::env(CFM_CHECK_GATE_TEST)] && $port in $::env(CFM_CHECK_GATE_TEST) } {
    excuse "test enable held by case analysis, released at the clock gates"
    return
  }
  if { $port ni [unclocked_ports] } {
    fail "$port has no input delay"
    return
  }
  if { [llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0 } {
    fail "$port has neither an input delay nor a bound"
    return
  }
  puts "Note: $port has no clock and is bounded by set_max_delay alone"
}

proc check_unconstrained_endpoint { pin } {
  if { [string map {\\ ""} $pin] in $::released_pins } {
    excuse "clock-gate test enables released from case analysis"
    return
  }
  set object [get_pins -quiet $pin]
  if { $object eq "" } {
    set object [get_ports -quiet $pin]
  }
  set paths [find_timing_paths -to $object -path_delay max -group_path_count 100]
  if { [llength $paths] == 0 } {
    fail "$pin is unconstrained"
    return
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if { $start ni [unclocked_ports] } {
      fail "$pin is unconstrained on a path from $start"
      return
    }
  }
  excuse "endpoints reached only from bounded unclocked inputs"
}

# Load pins of a net, through buffers.
proc leaf_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

if { [info exists ::env(CFM_CHECK_GATE_TEST)] } {
  foreach name $::env(CFM_CHECK_GATE_TEST) {
    set value [sta::pin_case_logic_value [sta::find_pin $name]]
    if { $value ni {0 1} } {
      fail "$name holds no constant in [file tail $sdc]"
      continue
    }
    unset_case_analysis [get_ports $name]
    set gates 0
    set held  0
    foreach iterm [leaf_loads [[[ord::get_db_block] findBTerm $name] getNet]] {
      set inst [$iterm getInst]
      if { [regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE" } {
        lappend ::released_pins [string map {\\ ""} "[$inst getName]/SE"]
        incr gates
        continue
      }
      set_case_analysis $value [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      incr held
    }
    puts "Note: $name = $value held at $held loads and released at $gates clock-gate test enables"
  }
}
