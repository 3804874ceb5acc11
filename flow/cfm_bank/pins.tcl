# ==============================================================================
# pins.tcl
# Bank signal pins on the inner edge
# ==============================================================================
# Every signal pin sits on the inner (west) edge between the two session
# macros, on M4 and M6 in turn. Interfaces follow each other from north to
# south, with clock, reset and scan in the middle.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc find_macro_box { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 911 "No macro matches $pattern."
}

proc ports { args } {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [[$bterm getNet] getSigType] in {POWER GROUND} } continue
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched == {} } {
      utl::error FLW 912 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# ==============================================================================
# Pin band
# ==============================================================================
set halo     $::env(MACRO_ROWS_HALO_Y)
set die_left [ord::dbu_to_microns [[$block getDieArea] xMin]]
set band_top [expr { [ord::dbu_to_microns [[find_macro_box u_ses_sram_0/*] yMin]] - $halo }]
set band_bottom [expr { [ord::dbu_to_microns [[find_macro_box u_ses_sram_1/*] yMax]] + $halo }]

# ==============================================================================
# Interfaces, north to south
# ==============================================================================
# The top drives the four lanes' request data from one register for each
# bit, so the four pins of a bit stand side by side. In blocks of a lane
# each such net ran 36 um along the bank's edge, and at the top the column
# of routing cells that holds the pins overflowed by about 70 tracks a cell.
set requests {}
foreach bit [concat valid [lsort -integer [lmap name [ports req0_data*] { regsub {.*\[([0-9]+)\]} $name {\1} }]]] {
  foreach lane {0 1 2 3} {
    if { $bit == "valid" } {
      lappend requests req${lane}_valid
    } else {
      lappend requests req${lane}_data\[$bit\]
    }
  }
}

set groups [list \
  $requests \
  [ports clk rst_n scan_en test_mode scan_in* scan_out*] \
  [ports cfg_valid cfg_data*] \
  [ports rsp_valid rsp_cfg rsp_lane* rsp_data*] \
  [ports defect_valid defect_data*]]

# Each gap between interfaces is as wide as this many pin slots.
set gap_slots 8

set slots [expr { ([llength $groups] - 1) * $gap_slots }]
foreach group $groups {
  incr slots [llength $group]
}
set pitch [expr { ($band_top - $band_bottom) / $slots }]

# ==============================================================================
# Placement on tracks
# ==============================================================================
# Pins alternate between M4 and M6, so that each layer sees twice the slot
# pitch. Each pin is put on the track of its layer nearest its slot.
set layers {M4 M6}
foreach layer $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set track_offset($layer) [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
  set track_pitch($layer)  [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
}

set slot 0
set index 0
foreach group $groups {
  foreach name $group {
    set layer [lindex $layers [expr { $index % 2 }]]
    set y [expr { $band_top - ($slot + 0.5) * $pitch }]
    set track [expr { round(($y - $track_offset($layer)) / $track_pitch($layer)) }]
    set y [expr { $track_offset($layer) + $track * $track_pitch($layer) }]
    place_pin -pin_name $name -layer $layer -location [list $die_left $y] -force_to_die_boundary
    incr slot
    incr index
  }
  incr slot $gap_slots
}

puts "Pins: $index signal pins from y $band_bottom to $band_top um, slot pitch [format %.3f $pitch] um"
