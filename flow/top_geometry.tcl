# ==============================================================================
# top_geometry.tcl
# Outline of the top, derived from the bank
# ==============================================================================
# Sourced by every floorplan hook of the top, so that the die, the bank
# slots, the channels and the MA macro places have one derivation. Lengths
# are in um. Rows run from north (row 0) to south (row 3).

namespace eval fp {}

# ==============================================================================
# Inputs
# ==============================================================================
set fp::bank_master [[ord::get_db] findMaster cfm_bank]
set fp::ma_master   [[ord::get_db] findMaster fakeram_256x128]
if { $fp::bank_master == "NULL" || $fp::ma_master == "NULL" } {
  utl::error FLW 981 "The abstracts of cfm_bank and fakeram_256x128 must be read before the floorplan."
}

set fp::bank_width  [ord::dbu_to_microns [$fp::bank_master getWidth]]
set fp::bank_height [ord::dbu_to_microns [$fp::bank_master getHeight]]
set fp::ma_width    [ord::dbu_to_microns [$fp::ma_master getWidth]]
set fp::ma_height   [ord::dbu_to_microns [$fp::ma_master getHeight]]

set fp::site        [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getSite]
set fp::site_width  [ord::dbu_to_microns [$fp::site getWidth]]
set fp::row_height  [ord::dbu_to_microns [$fp::site getHeight]]

# ==============================================================================
# Outline rules
# ==============================================================================
# With 8 um between the MA macros and the middle channel, the crossbar's
# 9,000 cells settled between the southern macros, and the vertical tracks
# overflowed at the mouth's southern edge (top run 19). At 40 um the spine
# is free of macros over 92 um around the middle channel.
#
# The spine was first 48 um wide. Its middle band, where the four MA macros
# block M1 to M4 over 33 um, then had about 2,150 vertical tracks for about
# 2,125 crossing nets and overflowed at global route. At 72 um it has about
# 3,700.
set fp::spine_width   72.0   ;# between the bank columns
set fp::strip_width    8.0   ;# outside each bank column, for the lane wires
set fp::channel_width 12.0   ;# between rows, each carries a third of the lanes
set fp::end_margin     5.0   ;# north of row 0 and south of row 3
set fp::core_margin    1.08  ;# die edge to the first site and row
set fp::ma_bank_gap    3.0   ;# MA macro to the bank column, for the banks' pin vias
set fp::mouth_clear   40.0   ;# MA macro to the middle channel, kept for the mouth
set fp::row_halo       2.0   ;# rows kept off every macro edge
set fp::port_depth    12.0   ;# lane port buffers, strip and channel end

# ==============================================================================
# Die
# ==============================================================================
# The die is rounded up to pairs of sites and rows, and the rounding is
# shared between the two strips and the two end margins.
proc fp::round_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

set fp::raw_width  [expr { 2 * $fp::strip_width + 2 * $fp::bank_width + $fp::spine_width }]
set fp::raw_height [expr { 2 * $fp::end_margin + 4 * $fp::bank_height + 3 * $fp::channel_width }]
set fp::die_width  [fp::round_up $fp::raw_width  [expr { 2 * $fp::site_width }]]
set fp::die_height [fp::round_up $fp::raw_height [expr { 2 * $fp::row_height }]]
set fp::strip_width [expr { $fp::strip_width + ($fp::die_width - $fp::raw_width) / 2 }]
set fp::end_margin  [expr { $fp::end_margin + ($fp::die_height - $fp::raw_height) / 2 }]

set fp::die_area  [list 0 0 $fp::die_width $fp::die_height]
set fp::core_area [list $fp::core_margin $fp::core_margin \
                     [expr { $fp::die_width - $fp::core_margin }] \
                     [expr { $fp::die_height - $fp::core_margin }]]

# ==============================================================================
# Columns, rows and channels
# ==============================================================================
set fp::west_x0  $fp::strip_width
set fp::spine_x0 [expr { $fp::west_x0 + $fp::bank_width }]
set fp::spine_x1 [expr { $fp::spine_x0 + $fp::spine_width }]
set fp::east_x1  [expr { $fp::spine_x1 + $fp::bank_width }]

# Row r spans row_y0(r) to row_y1(r).
for { set row 0 } { $row < 4 } { incr row } {
  set fp::row_y1($row) [expr { $fp::die_height - $fp::end_margin - $row * ($fp::bank_height + $fp::channel_width) }]
  set fp::row_y0($row) [expr { $fp::row_y1($row) - $fp::bank_height }]
}

# Channel c lies between rows c and c + 1.
for { set channel 0 } { $channel < 3 } { incr channel } {
  set fp::channel_y0($channel) $fp::row_y1([expr { $channel + 1 }])
  set fp::channel_y1($channel) $fp::row_y0($channel)
}

# Lane pins take the middle third of each long edge.
set fp::lane_y0 [expr { $fp::die_height / 3.0 }]
set fp::lane_y1 [expr { 2.0 * $fp::die_height / 3.0 }]

# ==============================================================================
# Banks
# ==============================================================================
# Bank 2r stands east of the spine in row r and bank 2r + 1 west of it,
# mirrored about the vertical axis, so that both face the spine with their
# pins. Each slot is a lower left corner and an orientation.
proc fp::bank_slot { bank } {
  set row [expr { $bank / 2 }]
  if { $bank % 2 == 0 } {
    return [list $::fp::spine_x1 $::fp::row_y0($row) R0]
  }
  return [list $::fp::west_x0 $::fp::row_y0($row) MY]
}

# ==============================================================================
# MA table macros
# ==============================================================================
# Lanes 0 and 1 stand on the east side of the spine and lanes 2 and 3 on the
# west side, above and below the middle channel's mouth. The macro's pins
# are on its west edge, so the west copies are mirrored to face the centre.
proc fp::ma_slot { lane } {
  if { $lane < 2 } {
    set x [expr { $::fp::spine_x1 - $::fp::ma_bank_gap - $::fp::ma_width }]
    set orient R0
  } else {
    set x [expr { $::fp::spine_x0 + $::fp::ma_bank_gap }]
    set orient MY
  }
  if { $lane % 2 == 0 } {
    set y [expr { $::fp::channel_y1(1) + $::fp::mouth_clear }]
  } else {
    set y [expr { $::fp::channel_y0(1) - $::fp::mouth_clear - $::fp::ma_height }]
  }
  return [list $x $y $orient]
}

# ==============================================================================
# Rows outside the spine
# ==============================================================================
# Beside the bank columns, rows remain only at the outer end of each
# channel (the strip and the first port_depth of the channel), for the lane
# port buffers. The boxes below lose their rows, and stay off the banks.
proc fp::rowless_boxes { } {
  set boxes {}
  set core_y0 $::fp::core_margin
  set core_y1 [expr { $::fp::die_height - $::fp::core_margin }]
  foreach {outer column inner port_edge} [list \
      $::fp::core_margin $::fp::west_x0 $::fp::spine_x0 [expr { $::fp::west_x0 + $::fp::port_depth }] \
      [expr { $::fp::die_width - $::fp::core_margin }] $::fp::east_x1 $::fp::spine_x1 \
      [expr { $::fp::east_x1 - $::fp::port_depth }]] {
    lassign [lsort -real [list $outer $column]] strip_x0 strip_x1
    lassign [lsort -real [list $column $inner]] across_x0 across_x1
    lassign [lsort -real [list $port_edge $inner]] beyond_x0 beyond_x1

    lappend boxes [list $across_x0 $core_y0 $across_x1 $::fp::row_y0(3)]
    lappend boxes [list $across_x0 $::fp::row_y1(0) $across_x1 $core_y1]

    set y $core_y0
    for { set channel 2 } { $channel >= 0 } { incr channel -1 } {
      set port_y0 [expr { $::fp::channel_y0($channel) + $::fp::row_halo }]
      set port_y1 [expr { $::fp::channel_y1($channel) - $::fp::row_halo }]
      lappend boxes [list $strip_x0 $y $strip_x1 $port_y0]
      lappend boxes [list $across_x0 $::fp::channel_y0($channel) $across_x1 $port_y0]
      lappend boxes [list $across_x0 $port_y1 $across_x1 $::fp::channel_y1($channel)]
      lappend boxes [list $beyond_x0 $port_y0 $beyond_x1 $port_y1]
      set y $port_y1
    }
    lappend boxes [list $strip_x0 $y $strip_x1 $core_y1]
  }

  return $boxes
}

# ==============================================================================
# The spine between the southern MA macros
# ==============================================================================
# Placed there, about 6,000 of the crossbar's cells drew their own wires
# through the one band where M1 to M4 are blocked over a third of the
# spine's width, and the router's iterations cleared that band's overflow
# by detours that cost about 1.9 ns of setup (top run 21). The band then
# lost its rows (top run 22c), and the buffers that the repairs put on the
# wires crossing it and the macros beside it were legalized to the nearest
# rows, at the macros' ends: 472 buffers of x12 and x16 drive stood in the
# 25 um square north of lane 1's macro, whose rows were full after the
# tree, and 4,277 of the 4,684 violations after pass 10 of release run 1's
# detailed route lay in three 25 um squares at that macro's ends. The band
# keeps its rows now and is closed to global placement
# alone (top_gap_blockage.tcl), so that the repairs' buffers and the hold
# buffers can stand on the wires they drive.
proc fp::southern_gap_box { } {
  set gap_y1 [expr { $::fp::channel_y0(1) - $::fp::mouth_clear }]
  set gap_y0 [expr { $gap_y1 - $::fp::ma_height }]
  return [list [expr { $::fp::spine_x0 + $::fp::ma_bank_gap + $::fp::ma_width }] $gap_y0 \
               [expr { $::fp::spine_x1 - $::fp::ma_bank_gap - $::fp::ma_width }] $gap_y1]
}
