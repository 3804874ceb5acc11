# ==============================================================================
# eco_keepout_test.tcl
# The ECO route's keep-outs on a routed database, with a written report
# ==============================================================================
# Run in the flow's environment on a routed database (CFM_CHECK_ODB), with
# CFM_ECO_KEEPOUT naming flow/eco_keepout.tcl and CFM_KEEPOUT_OUT a folder
# for the reports. It picks a routed signal net with an M3 wire, writes a
# route report that puts a violation between that net and VDD on one of
# its M3 segments, one between two signals and one between VDD and VSS, and
# runs the keep-out round on it:
#   - the report's reader returns the first violation alone;
#   - a report with no readable box stops the reader;
#   - the round routes the net again, with no wire left on the keep-out's
#     layer within M3's 18 nm spacing of it, and leaves no obstruction;
#   - the route's report then has no violation against the supply.
# Ends with RESULT PASS or RESULT FAIL.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CFM_CHECK_ODB)
if { [info exists ::env(NUM_CORES)] } {
  set_thread_count $::env(NUM_CORES)
}
source $::env(CFM_ECO_KEEPOUT)
# The ECO routes with the fill cells removed, as here.
remove_fillers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(CFM_KEEPOUT_OUT)
file mkdir $out
set misses {}

# ==============================================================================
# A signal net with an M3 segment
# ==============================================================================
# M3 shapes of a net's wire, from its path: each pair of points on M3 gives
# a segment of the layer's width, extended by half of it at both ends. The
# router's patches are not read: their reader returns through output
# arguments, which the Tcl interface does not offer.
set m3 [$tech findLayer M3]
set half [expr { [$m3 getWidth] / 2 }]
proc m3_shapes { net } {
  global m3 half
  set shapes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } break
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
      set layer [$decoder getLayer]
      set last {}
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set layer [$decoder getLayer]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != {} && $layer eq $m3 } {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend shapes [list [expr { min($x1, $x2) - $half }] [expr { min($y1, $y2) - $half }] \
                             [expr { max($x1, $x2) + $half }] [expr { max($y1, $y2) + $half }]]
      }
      set last $point
    }
  }
  return $shapes
}

set chosen ""
set segment {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } continue
  foreach box [m3_shapes $net] {
    lassign $box x1 y1 x2 y2
    if { $y2 - $y1 >= 400 } {
      set chosen $net
      set segment $box
      break
    }
  }
  if { $chosen ne "" } break
}
if { $chosen eq "" } {
  puts "RESULT FAIL no routed signal net with an M3 segment in $::env(CFM_CHECK_ODB)"
  exit 1
}
lassign $segment sx1 sy1 sx2 sy2
set name [$chosen getName]
puts "keep-out test: net $name, M3 segment ($sx1, $sy1) - ($sx2, $sy2) dbu"

# The gap is drawn as the router reports one: 3 nm wide beside the segment's
# west edge, over 40 nm of its length.
set gx1 [expr { $sx1 - 3 }]
set gx2 $sx1
set gy1 [expr { ($sy1 + $sy2) / 2 - 20 }]
set gy2 [expr { $gy1 + 40 }]
proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}
set other ""
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $net ne $chosen } {
    set other [$net getName]
    break
  }
}
set report $out/keepout_drc.rpt
set stream [open $report w]
puts $stream "violation type: Metal Spacing"
puts $stream "\tsrcs: net:$name net:VDD "
puts $stream "\tbbox = ( [um $gx1], [um $gy1] ) - ( [um $gx2], [um $gy2] ) on Layer M3"
puts $stream "violation type: Metal Spacing"
puts $stream "\tsrcs: net:$name net:$other "
puts $stream "\tbbox = ( 1.000, 1.000 ) - ( 1.010, 1.010 ) on Layer M3"
puts $stream "violation type: Short"
puts $stream "\tsrcs: net:VDD net:VSS "
puts $stream "\tbbox = ( 2.000, 2.000 ) - ( 2.010, 2.010 ) on Layer M2"
close $stream

# ==============================================================================
# The report's reader
# ==============================================================================
set found [supply_violations $block $report]
if { [llength $found] != 1 } {
  lappend misses "the reader found [llength $found] violations against the supply, not 1"
} else {
  lassign [lindex $found 0] layer x1 y1 x2 y2 signals
  if { $layer ne "M3" || [llength $signals] != 1 || [[lindex $signals 0] getName] ne $name } {
    lappend misses "the reader returned [lindex $found 0]"
  }
  if { $x1 != $gx1 || $x2 != $gx2 || $y1 != $gy1 || $y2 != $gy2 } {
    lappend misses "the reader's box ($x1, $y1) - ($x2, $y2) is not the gap ($gx1, $gy1) - ($gx2, $gy2)"
  }
}

set bad $out/keepout_bad.rpt
set stream [open $bad w]
puts $stream "violation type: Metal Spacing"
puts $stream "\tsrcs: net:$name net:VDD "
puts $stream "\tbbox = somewhere on Layer M3"
close $stream
if { ![catch { supply_violations $block $bad } message] } {
  lappend misses "a violation without a readable box was accepted"
} else {
  puts "keep-out test: the unreadable report stopped the reader: $message"
}

# ==============================================================================
# One keep-out round
# ==============================================================================
# The round reads the report that its own route rewrites, so the written
# report is copied to the name that the route writes.
set route_report $out/keepout_route_drc.rpt
file copy -force $report $route_report
set route_args [list -output_drc $route_report -verbose 0]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    lappend route_args $flag $::env($name)
  }
}
set obstructions_before [llength [$block getObstructions]]
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set left [supply_keepout $block $route_args $log_file $route_report 1]

if { [llength [$block getObstructions]] != $obstructions_before } {
  lappend misses "[expr { [llength [$block getObstructions]] - $obstructions_before }] obstructions stayed"
}
if { $left != 0 } {
  lappend misses "$left violations against the supply after the round"
}
set shapes [m3_shapes $chosen]
if { [$chosen getWire] eq "NULL" || $shapes == {} } {
  lappend misses "net $name has no M3 wire after the round"
}
set near 0
foreach box $shapes {
  lassign $box x1 y1 x2 y2
  # Gap along x and along y between the shape and the keep-out
  set dx [expr { max($x1 - $gx2, $gx1 - $x2, 0) }]
  set dy [expr { max($y1 - $gy2, $gy1 - $y2, 0) }]
  if { hypot($dx, $dy) < 18 } {
    incr near
    puts "keep-out test: M3 shape ($x1, $y1) - ($x2, $y2) within 18 nm of the keep-out"
  }
}
if { $near } {
  lappend misses "net $name keeps $near M3 shapes within 18 nm of the keep-out"
}

foreach miss $misses {
  puts "MISS $miss"
}
if { $misses != {} } {
  puts "RESULT FAIL [llength $misses] of the keep-out test's expectations missed"
  exit 1
}
puts "RESULT PASS net $name routed again clear of a keep-out on its M3 segment, no obstruction left"
