# ==============================================================================
# eco_keepout.tcl
# Detailed route of an ECO, and keep-outs where it leaves a signal too near
# the supply
# ==============================================================================
# Sourced by flow/eco_route.tcl and by scripts/eco_keepout_test.tcl.


# The router can stop on a pin without an access point, on a net that the
# repair left alone (DRT-1231). Such nets lose their wires too, and the
# route runs again.
proc route_until_accessed { block route_args log_file } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } break
    set stream [open $log_file]
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
      lappend pins $pin
    }
    close $stream
    set pins [lsort -unique $pins]
    if { $attempt == 3 || ![string match *DRT-1231* $message] || $pins == {} } {
      utl::error FLW 971 "Detailed route of the ECO failed: $message"
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 972 "No pin $pin in the database."
      }
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: detailed route again, [llength $pins] nets without an access point"
  }
}
# ==============================================================================
# Violations against the supply grid
# ==============================================================================
# The router cannot move the supply's via stacks. Where a signal's via pad
# has no other place than beside one (M3 beside the VDD stacks at the north
# end of the top), its passes can end with the pad closer than the layer's
# spacing. Each violation that the route leaves between a signal net and a
# supply net becomes a routing obstruction on its layer, the size of the gap
# that the router left, so that the signal keeps the layer's spacing from
# it. The signal nets lose their wires and are routed again, for at most
# the given number of rounds. The obstructions are removed before the
# database is written, so that none stays in the design. A violation
# between signals alone is left to the route's report.
proc supply_violations { block report } {
  set found {}
  if { ![file exists $report] } {
    utl::error FLW 996 "The detailed route wrote no report $report."
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set dbu [$block getDbUnitsPerMicron]
  foreach chunk [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
    set start [lindex $chunk 0]
    set rest [string range $text $start end]
    set next [string first "violation type:" $rest 1]
    if { $next > 0 } {
      set rest [string range $rest 0 [expr { $next - 1 }]]
    }
    if { ![regexp {srcs:([^\n]*)} $rest -> sources] } {
      utl::error FLW 997 "A violation in $report names no sources: $rest"
    }
    set pattern {bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)}
    if { ![regexp $pattern $rest -> x1 y1 x2 y2 layer] } {
      utl::error FLW 998 "A violation in $report has no readable box: $rest"
    }
    set supply 0
    set signals {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 999 "The route's report names $name, which is no net of the top."
      }
      if { [$net isSpecial] } {
        set supply 1
      } else {
        lappend signals $net
      }
    }
    if { !$supply || $signals == {} } continue
    lappend found [list $layer \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }] $signals]
  }
  return $found
}

proc supply_keepout { block route_args log_file report rounds } {
  set tech [ord::get_db_tech]
  set obstructions {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set violations [supply_violations $block $report]
    if { $violations == {} } break
    set nets {}
    foreach violation $violations {
      lassign $violation layer_name x1 y1 x2 y2 signals
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        utl::error FLW 1000 "The route's report names layer $layer_name, which the technology lacks."
      }
      # A marker of no width still blocks the line it lies on.
      if { $x2 <= $x1 } { incr x2 }
      if { $y2 <= $y1 } { incr y2 }
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      puts "ECO: keep-out round $round on $layer_name at ($x1, $y1) - ($x2, $y2) dbu for [join [lmap net $signals {$net getName}] {, }]"
      foreach net $signals {
        dict set nets [$net getName] $net
      }
    }
    dict for {name net} $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: keep-out round $round, [llength $violations] violations against the supply, [dict size $nets] nets routed again"
    route_until_accessed $block $route_args $log_file
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [llength [supply_violations $block $report]]
  puts "ECO: [llength $obstructions] keep-outs made and removed, $left violations against the supply left"
  return $left
}
