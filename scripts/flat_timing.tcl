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

with_output_to_variable report { check_setup -no_clock }
if { [regexp {There (?:is|are) (\d+) unclocked} $report -> count] && $count > 0 } {
  lappend ::problems "$count register clock pins have no clock"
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
# Result
# ==============================================================================
set verdict [expr { $::problems == {} ? "PASS" : "FAIL" }]
set line [format "RESULT %s %s/%s %s, %d drivers not annotated" $verdict $mode $corner \
            [join $figures ", "] $missing]
foreach problem $::problems {
  puts "problem: $problem"
}
puts $line
exit [expr { $verdict == "PASS" ? 0 : 1 }]
