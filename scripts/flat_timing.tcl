# ==============================================================================
# flat_timing.tcl
# Setup and hold across both levels, one mode and corner
# ==============================================================================
source [file join [file dirname [info script]] flat_read.tcl]

# ==============================================================================
# Annotation and clocks
# ==============================================================================
# Drivers whose net has no load need no parasitics (unread lane bits). The
# loads are looked up only for a short list, since a long one fails anyway.
proc loaded { name } {
  set driver [get_pins -quiet $name]
  if { $driver == {} } {
    set driver [get_ports -quiet $name]
  }
  if { $driver == {} } {
    return 1
  }
  return [expr { [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1 }]
}

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section    ""
set unloaded   0
set unannotated -1
set partial     -1
foreach row [split $report "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $row -> unannotated] } {
    set section unannotated
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $row -> partial] } {
    set section partial
  } elseif { $section == "unannotated" && $unannotated <= 1000 && [regexp {^ (\S+)$} $row -> name]
             && ![loaded $name] } {
    incr unloaded
  }
}
if { $unannotated < 0 || $partial < 0 } {
  error "unparsed parasitic annotation report: $report"
}
set missing [expr { $unannotated - $unloaded + $partial }]
set unannotated_max [lindex [env_list CFM_FLAT_UNANNOTATED_MAX] 0]
if { $missing > $unannotated_max } {
  set loads [expr { $unannotated <= 1000 ? " with loads" : "" }]
  lappend ::problems "[expr { $unannotated - $unloaded }] drivers$loads unannotated and $partial partially annotated (at most $unannotated_max in all)"
}

# Every line of the report is read, and the pins listed must match the
# count in the warning above them.
with_output_to_variable report { check_setup -no_clock -verbose }
set unclocked 0
set listed    0
foreach row [split $report "\n"] {
  if { [regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $row -> unclocked] } {
  } elseif { [regexp {^  \S+$} $row] && $unclocked > 0 } {
    incr listed
  } elseif { $row != "" } {
    lappend ::problems "unparsed line of check_setup: $row"
  }
}
if { $listed != $unclocked } {
  lappend ::problems "check_setup counts $unclocked unclocked register pins and lists $listed"
} elseif { $unclocked > 0 } {
  lappend ::problems "$unclocked register clock pins have no clock"
}

# ==============================================================================
# Slack
# ==============================================================================
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend figures [format "%s WNS %.1f TNS %.1f" $check $wns $tns]
  if { $wns > 1e6 } {
    lappend ::problems "no $check check is timed"
  } elseif { $wns < 0 } {
    lappend ::problems [format "%s slack %.1f ps" $check $wns]
  }
}

# ==============================================================================
# Endpoints without a check
# ==============================================================================
# check_setup lists no endpoint of a register whose clock is stopped by
# case analysis, so every endpoint's setup slack is read instead. One with
# none passes only if it is constant, a released clock-gate test enable, an
# input whose arcs case analysis or set_disable_timing has cut (the
# unselected side of a test bypass), or a cell's output that drives no pin
# at all (a block's output port that the top leaves open), where no path
# ends. A port of the design is never taken for the last.
set released [dict create]
foreach name $::released_pins {
  dict set released $name 1
}
set timed 0
set constant 0
set enables 0
set cut 0
set unloaded {}
set unconstrained {}
foreach pin [sta::endpoints] {
  set name [leaf_name $pin]
  if { [get_property $pin slack_max] != "INF" } {
    incr timed
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} } {
    incr constant
  } elseif { [dict exists $released $name] } {
    incr enables
  } elseif { [llength [get_fanout -from $pin -pin_levels 1 -flat -trace_arcs all]] > 1 } {
    incr cut
  } elseif { ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } {
    lappend unloaded $name
  } else {
    lappend unconstrained $name
  }
}
puts [format "Note: %d endpoints, %d timed, %d constant, %d released test enables, %d with their arcs cut, %d driving nothing, %d unconstrained" \
        [expr { $timed + $constant + $enables + $cut + [llength $unloaded] + [llength $unconstrained] }] $timed $constant $enables $cut \
        [llength $unloaded] [llength $unconstrained]]
if { $unloaded != {} } {
  puts "Note: outputs driving nothing: [lsort $unloaded]"
}
if { $timed == 0 } {
  lappend ::problems "no endpoint is timed"
}
if { $unconstrained != {} } {
  lappend ::problems "[llength $unconstrained] endpoints have no setup check ([lrange [lsort $unconstrained] 0 19])"
}

# ==============================================================================
# Result
# ==============================================================================
set verdict [expr { $::problems == {} ? "PASS" : "FAIL" }]
set line [format "RESULT %s %s/%s %s, %d endpoints unconstrained, %d drivers not annotated" $verdict $mode $corner \
            [join $figures ", "] [llength $unconstrained] $missing]
foreach problem $::problems {
  puts "problem: $problem"
}
puts $line
exit [expr { $verdict == "PASS" ? 0 : 1 }]
