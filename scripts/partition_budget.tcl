# ==============================================================================
# partition_budget.tcl
# Bank port budget by group from flat timing
# ==============================================================================
source [file join [file dirname [info script]] flat_read.tcl]

# ==============================================================================
# Groups and shares from the bank's constraints
# ==============================================================================
# Each port budget of the bank's SDC gives a group with its ports and the
# part of the period that lies outside the bank, named by the label above it.
set budget_sdc [must_read [lindex [env_list CFM_BUDGET_SDC] 0]]
set groups {}
set label ""
set bank_period ""
set file [open $budget_sdc]
foreach row [split [read $file] "\n"] {
  if { [regexp {^# ([A-Z][^=]*)$} $row -> text] } {
    set label $text
  } elseif { [regexp {^create_clock .*-period (\S+)} $row -> bank_period] } {
  } elseif { [regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+\[get_ports \{([^\}]*)\}\]} \
                $row -> direction side value patterns] } {
    dict set groups $label $direction $side $value
    dict set groups $label $direction ports $patterns
  }
}
close $file
if { $groups == {} } {
  error "no port budget found in $budget_sdc"
}

set period [get_property [get_clocks clk] period]
if { $bank_period == "" || abs($bank_period - $period) > 0.01 } {
  lappend ::problems "the bank's clock period ($bank_period) differs from the top's clk ($period)"
}

# ==============================================================================
# Clock reference
# ==============================================================================
# The bank's budgets count from the mean clock arrival at its registers,
# midway between early and late, as at_mean_arrival takes it. A pin that
# no clock reaches reads an infinite time, which is left out.
proc number { pin property } {
  set value [get_property $pin $property]
  return [expr { [string is double -strict $value] && abs($value) < 1e6 ? $value : "" }]
}

proc midway { pin } {
  set early [number $pin arrival_min_rise]
  set late  [number $pin arrival_max_rise]
  if { $early == "" || $late == "" } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

set reference {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { ![regexp {^(u_bank_\d+)/} $name -> instance] || $instance ni $blocks } continue
  dict incr sinks $instance
  set time [midway $pin]
  if { $time != "" } {
    dict lappend reference $instance $time
  }
}
foreach instance $blocks {
  if { ![dict exists $reference $instance] } {
    error "no clock reaches the registers of $instance"
  }
  set times [dict get $reference $instance]
  dict set clocked $instance [llength $times]
  if { [llength $times] < [dict get $sinks $instance] } {
    lappend ::problems "[expr { [dict get $sinks $instance] - [llength $times] }] register clock pins of $instance see no clock"
  }
  dict set reference $instance [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# ==============================================================================
# Margins at the boundary
# ==============================================================================
# The wire of a boundary net is the top's. An input is measured at the
# bank's leaf loads of that net, an output at the bank's leaf driver.
# Uncertainty is charged to the side that captures.
proc leaf_pins { pin instance direction } {
  if { $direction == "input" } {
    set found [get_fanout -from $pin -pin_levels 1 -flat]
  } else {
    set found [get_fanin -to $pin -pin_levels 1 -flat]
  }
  set leaves {}
  foreach leaf $found {
    if { [get_property $leaf is_hierarchical] || [get_property $leaf is_port] } continue
    if { ![string match $instance/* [get_full_name $leaf]] } continue
    if { [get_property $leaf direction] != $direction } continue
    lappend leaves $leaf
  }
  return $leaves
}

# Worst case of a list of {value where}
proc worst { cases } {
  return [lindex [lsort -real -index 0 $cases] 0]
}

proc show { case } {
  lassign $case value where
  return [format "%+.1f ps (%s)" $value $where]
}

set lines {}
set negative {}
set measured 0
dict for {label sides} $groups {
  dict for {direction budget} $sides {
    set outside [dict get $budget max]
    set inside  [expr { $period - $outside }]
    set early   [expr { [dict exists $budget min] ? [dict get $budget min] : 0.0 }]
    set driver  [expr { $direction == "input" ? "top" : "bank" }]
    set receiver [expr { $direction == "input" ? "bank" : "top" }]
    set share   [expr { $direction == "input" ? $outside : $inside }]

    set count 0
    foreach kind {setup_driver setup_receiver setup_flat hold_driver hold_receiver hold_flat} {
      set $kind {}
    }
    foreach instance $blocks {
      set base [dict get $reference $instance]
      foreach pattern [dict get $budget ports] {
        foreach pin [get_pins -quiet $instance/$pattern] {
          incr count
          set port [string range [get_full_name $pin] [string length $instance/] end]
          foreach leaf [leaf_pins $pin $instance $direction] {
            foreach edge {rise fall} {
              set late  [number $leaf arrival_max_$edge]
              set slack [number $leaf slack_max_$edge]
              if { $late != "" && $slack != "" } {
                set margin [expr { $share - ($late - $base) }]
                lappend setup_driver   [list $margin "$instance/$port"]
                lappend setup_receiver [list [expr { $slack - $margin }] "$instance/$port"]
                lappend setup_flat     [list $slack "$instance/$port"]
              }
              set soon  [number $leaf arrival_min_$edge]
              set slack [number $leaf slack_min_$edge]
              if { $soon != "" && $slack != "" } {
                set margin [expr { $soon - $base - $early }]
                lappend hold_driver   [list $margin "$instance/$port"]
                lappend hold_receiver [list [expr { $slack - $margin }] "$instance/$port"]
                lappend hold_flat     [list $slack "$instance/$port"]
              }
            }
          }
        }
      }
    }
    if { $count == 0 } {
      lappend ::problems "group $label ($direction) matches no bank pin"
      continue
    }
    incr measured

    lappend lines [format "BUDGET %s/%s %-16s %-6s %4d pins  %s owns %.1f ps, %s %.1f ps, from the bank's reference" \
                     $mode $corner $label $direction $count $driver $share $receiver [expr { $period - $share }]]
    if { $setup_flat == {} && $hold_flat == {} } {
      lappend lines [format "BUDGET %s/%s %-16s %-6s not timed in this mode (constant or unclocked)" $mode $corner $label $direction]
      continue
    }
    foreach check {setup hold} {
      set flat [set ${check}_flat]
      if { $flat == {} } continue
      lappend lines [format "BUDGET %s/%s %-16s %-6s %-5s %s margin %s, %s margin %s, flat slack %s" \
                       $mode $corner $label $direction $check \
                       $driver [show [worst [set ${check}_driver]]] \
                       $receiver [show [worst [set ${check}_receiver]]] \
                       [show [worst $flat]]]
      foreach side {driver receiver} {
        if { [lindex [worst [set ${check}_$side]] 0] < 0 } {
          lappend negative "$label $check [set $side]"
        }
      }
    }
  }
}

# ==============================================================================
# Result
# ==============================================================================
puts [format "BUDGET %s/%s clock clk, period %.1f ps, reference the mean clock arrival at each bank's registers:" $mode $corner $period]
foreach instance $blocks {
  puts [format "BUDGET %s/%s %s reference %.1f ps, over %d of its %d register clock pins" $mode $corner $instance \
          [dict get $reference $instance] [dict get $clocked $instance] [dict get $sinks $instance]]
}
foreach line $lines {
  puts $line
}
foreach problem $::problems {
  puts "problem: $problem"
}
# A side's margin below zero is a finding of the budget, not a failure of
# the session, so the result reads MEASURED unless something went unread.
set verdict [expr { $::problems == {} ? "MEASURED" : "FAIL" }]
puts [format "RESULT %s %s/%s %d groups by direction, %d side margins below zero%s" $verdict $mode $corner \
        $measured [llength $negative] [expr { $negative == {} ? "" : " ([join $negative {, }])" }]]
exit [expr { $verdict == "MEASURED" ? 0 : 1 }]
