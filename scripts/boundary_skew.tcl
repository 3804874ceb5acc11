# ==============================================================================
# boundary_skew.tcl
# Clock skew between the spine and each bank
# ==============================================================================
source [file join [file dirname [info script]] flat_read.tcl]

set limit [lindex [env_list CFM_SKEW_LIMIT] 0]

# Clock arrival midway between early and late, as the port budgets count it
proc arrival { clock_pin } {
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "no clock arrives at [get_full_name $clock_pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Registers of the given data pins, by their clock pins: those inside the
# named bank, or with an empty name those of the spine. Ports are left out.
proc clock_pins { pins bank } {
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } continue
    set name [get_full_name $pin]
    if { $bank == "" ? [string match u_bank_* $name] : ![string match $bank/* $name] } continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [string is true [get_property $clock_pin is_register_clock]] } {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

# Leaf drivers of a net
proc drivers { net } {
  set found {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] == "output" && ![get_property $pin is_hierarchical] } {
      lappend found $pin
    }
  }
  return $found
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# ==============================================================================
# Registers on each side of every data port
# ==============================================================================
# Fan-out registers drive the bank inputs and return registers take its
# outputs. Clock, reset and scan ports are left out.
set worst 0.0
set lines {}
foreach instance $blocks {
  set spine {}
  set bank  {}
  foreach port [get_pins $instance/*] {
    set name      [string range [get_full_name $port] [string length $instance/] end]
    set direction [get_property $port direction]
    if { $direction == "input" && [regexp {^(req|cfg)} $name] } {
      foreach driver [drivers [get_nets -of_objects $port]] {
        set spine [dict merge $spine [clock_pins [get_fanin -to $driver -startpoints_only -flat] ""]]
      }
      set bank [dict merge $bank [clock_pins [get_fanout -from $port -endpoints_only -flat] $instance]]
    } elseif { $direction == "output" && [regexp {^(rsp|defect)} $name] } {
      foreach driver [drivers [get_nets [get_full_name $port]]] {
        set bank [dict merge $bank [clock_pins [get_fanin -to $driver -startpoints_only -flat] $instance]]
      }
      set spine [dict merge $spine [clock_pins [get_fanout -from $port -endpoints_only -flat] ""]]
    }
  }
  if { [dict size $spine] == 0 || [dict size $bank] == 0 } {
    lappend ::problems "$instance: no registers found on [expr { [dict size $spine] ? {the bank's} : {the spine's} }] side"
    continue
  }

  set spine_times [lmap pin [dict values $spine] { arrival $pin }]
  set bank_times  [lmap pin [dict values $bank]  { arrival $pin }]
  set skew [expr { [mean $bank_times] - [mean $spine_times] }]
  lappend lines [format "%-9s %4d spine registers %7.1f ps (%.1f to %.1f), %4d bank registers %7.1f ps (%.1f to %.1f), skew %+6.1f ps" \
    $instance [dict size $spine] [mean $spine_times] [tcl::mathfunc::min {*}$spine_times] [tcl::mathfunc::max {*}$spine_times] \
    [dict size $bank] [mean $bank_times] [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] $skew]
  if { abs($skew) > abs($worst) } {
    set worst $skew
  }
  if { abs($skew) > $limit } {
    lappend ::problems [format "%s: skew %+.1f ps (at most %.1f)" $instance $skew $limit]
  }
}
if { $blocks == {} } {
  lappend ::problems "no bank instance named"
}

# ==============================================================================
# Result
# ==============================================================================
set verdict [expr { $::problems == {} ? "PASS" : "FAIL" }]
set line [format "RESULT %s %s/%s worst skew %+.1f ps over %d banks (at most %.1f)" \
            $verdict $mode $corner $worst [llength $lines] $limit]
foreach text [concat $lines [lmap problem $::problems { string cat "problem: " $problem }]] {
  puts $text
}
puts $line
exit [expr { $verdict == "PASS" ? 0 : 1 }]
