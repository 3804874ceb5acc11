# ==============================================================================
# channel_widths.tcl
# Widths of the plain channels of the top
# ==============================================================================
# Plain channels hold no spine logic: those between bank rows, those
# between a bank and the MA macro beside it, and any gap left between a bank
# and the spine's edge. The spine itself is reported, not judged.
set limit $::env(CFM_CHANNEL_LIMIT)

if { ![file readable $::env(CFM_CHANNEL_ODB)] } {
  error "cannot read $::env(CFM_CHANNEL_ODB)"
}
read_db $::env(CFM_CHANNEL_ODB)
set block [ord::get_db_block]

proc box { inst } {
  set bbox [$inst getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { ord::dbu_to_microns $value }]
}

# ==============================================================================
# Banks and MA macros
# ==============================================================================
for { set bank 0 } { $bank < 8 } { incr bank } {
  set inst [$block findInst u_bank_$bank]
  if { $inst == "NULL" || ![$inst isPlaced] } {
    error "bank u_bank_$bank is missing or not placed"
  }
  set bank_box($bank) [box $inst]
}

set ma_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend ma_boxes [box $inst]
  }
}
if { [llength $ma_boxes] != 4 } {
  error "expected 4 MA macros, found [llength $ma_boxes]"
}

# ==============================================================================
# Widths
# ==============================================================================
set widths {}

# Rows: bank 2r east, 2r + 1 west, row 0 to the north
foreach side {0 1} name {east west} {
  for { set channel 0 } { $channel < 3 } { incr channel } {
    set upper $bank_box([expr { 2 * $channel + $side }])
    set lower $bank_box([expr { 2 * $channel + 2 + $side }])
    lappend widths "channel $channel $name" [expr { [lindex $upper 1] - [lindex $lower 3] }]
  }
}

# Spine edges, from the inner edges of the bank columns
set east_edges [lmap bank {0 2 4 6} { lindex $bank_box($bank) 0 }]
set west_edges [lmap bank {1 3 5 7} { lindex $bank_box($bank) 2 }]
set spine_x0   [tcl::mathfunc::max {*}$west_edges]
set spine_x1   [tcl::mathfunc::min {*}$east_edges]
for { set bank 0 } { $bank < 8 } { incr bank } {
  if { $bank % 2 == 0 } {
    lappend widths "u_bank_$bank to spine" [expr { [lindex $bank_box($bank) 0] - $spine_x1 }]
  } else {
    lappend widths "u_bank_$bank to spine" [expr { $spine_x0 - [lindex $bank_box($bank) 2] }]
  }
}

# MA macros to the bank column on their side
foreach ma $ma_boxes {
  lassign $ma x0 y0 x1 y1
  if { $x0 + $x1 > $spine_x0 + $spine_x1 } {
    lappend widths "MA at y $y0 to east banks" [expr { $spine_x1 - $x1 }]
  } else {
    lappend widths "MA at y $y0 to west banks" [expr { $x0 - $spine_x0 }]
  }
}

# ==============================================================================
# Result
# ==============================================================================
set problems {}
set widest 0.0
foreach {name width} $widths {
  puts [format "%-30s %7.3f um" $name $width]
  set widest [expr { max($widest, $width) }]
  if { $width > $limit || $width < 0 } {
    lappend problems [format "%s is %.3f um (0 to %.1f)" $name $width $limit]
  }
}
puts [format "%-30s %7.3f um, not a plain channel" "spine" [expr { $spine_x1 - $spine_x0 }]]

foreach problem $problems {
  puts "problem: $problem"
}
set verdict [expr { $problems == {} ? "PASS" : "FAIL" }]
puts [format "RESULT %s widest plain channel %.3f um of %d (at most %.1f um)" \
        $verdict $widest [expr { [llength $widths] / 2 }] $limit]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
