# ==============================================================================
# eco_keepout.tcl
# Detailed route of an ECO, and keep-outs where it leaves a signal too near
# the supply
# ==============================================================================
# Sourced by flow/eco_route.tcl, flow/top_eco_keepout.tcl and
# scripts/eco_keepout_test.tcl.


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
# Keep-outs beside the supply's via pads
# ==============================================================================
# The kit's design rule manual holds a tip (an edge of 36 nm or less) 25 nm
# from a side (Mx.S.2), but its technology LEF gives the router an
# end-of-line rule only for edges under 25 nm, so the router holds the
# 28 and 34 nm edges of the top's supply via pads on M3 (the M2 to M5
# stacks) to the layer's 18 nm. For each via box of a supply net on the
# given layers with an edge of 36 nm or less, this makes a routing
# obstruction that stands out of that edge by the given spacing less the
# layer's own, so that a signal which keeps the layer's spacing from the
# obstruction keeps the given spacing from the pad. The caller removes the
# obstructions after the route, so that none stays in the design.
proc stack_keepouts { block layer_names spacing } {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set tip [expr { round(0.036 * $dbu) }]
  set made {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      utl::error FLW 1001 "No layer $layer_name for the keep-outs beside the supply's via pads."
    }
    set bloat [expr { round($spacing * $dbu) - [$layer getSpacing] }]
    if { $bloat <= 0 } {
      utl::error FLW 1002 "A spacing of $spacing um is no more than $layer_name's own."
    }
    set boxes [dict create]
    foreach net [$block getNets] {
      if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { ![$sbox isVia] } continue
          set via [$sbox getBlockVia]
          if { $via eq "NULL" } {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if { $box_layer eq "NULL" || [$box_layer getName] ne $layer_name } continue
            set x1 [expr { $x + [$box xMin] }]
            set y1 [expr { $y + [$box yMin] }]
            set x2 [expr { $x + [$box xMax] }]
            set y2 [expr { $y + [$box yMax] }]
            set width [expr { $x2 - $x1 }]
            set height [expr { $y2 - $y1 }]
            set short 0
            if { $height <= $tip } {
              incr x1 -$bloat
              incr x2 $bloat
              set short 1
            }
            if { $width <= $tip } {
              incr y1 -$bloat
              incr y2 $bloat
              set short 1
            }
            if { $short } {
              dict set boxes "$x1 $y1 $x2 $y2" 1
            }
          }
        }
      }
    }
    foreach key [dict keys $boxes] {
      lappend made [odb::dbObstruction_create $block $layer {*}$key]
    }
    puts "ECO: [dict size $boxes] keep-outs beside the supply's via pads on $layer_name, $bloat dbu beyond each short edge"
  }
  return $made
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
