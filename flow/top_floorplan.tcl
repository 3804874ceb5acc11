# ==============================================================================
# top_floorplan.tcl
# Banks, MA table macros and pins of the top
# ==============================================================================
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]

# ==============================================================================
# Banks
# ==============================================================================
# place_macro puts the mirrored west copies on the routing tracks too. It
# rounds each row onto the tracks on its own, which widened channel 2 to
# 12.144 um, so a bank whose channel above comes out too wide is moved up
# by small steps until the rounding keeps the channel within its width.
for { set bank 0 } { $bank < 8 } { incr bank } {
  set name u_bank_$bank
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "The design has no bank instance $name."
  }
  lassign [fp::bank_slot $bank] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  set row [expr { $bank / 2 }]
  if { $row == 0 } continue
  set north_y0 [ord::dbu_to_microns [[[$block findInst u_bank_[expr { $bank - 2 }]] getBBox] yMin]]
  set steps 0
  while { $north_y0 - [ord::dbu_to_microns [[$inst getBBox] yMax]] > $fp::channel_width + 1e-4 } {
    if { [incr steps] > 50 } {
      utl::error FLW 975 "Channel above $name stays wider than $fp::channel_width um."
    }
    set y [expr { $y + 0.006 }]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  set channel [expr { $north_y0 - [ord::dbu_to_microns [[$inst getBBox] yMax]] }]
  puts [format "Floorplan: %s at y %.3f um, channel above %.3f um" $name [ord::dbu_to_microns [[$inst getBBox] yMin]] $channel]
}

# ==============================================================================
# MA table macros
# ==============================================================================
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" } continue
  if { ![regexp {^u_ma_table_([0-3])/} [$inst getName] -> lane] } {
    utl::error FLW 972 "MA macro [$inst getName] belongs to no lane."
  }
  lassign [fp::ma_slot $lane] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lappend lanes $lane
}
if { [lsort $lanes] != {0 1 2 3} } {
  utl::error FLW 973 "Expected one MA macro for each lane, found lanes $lanes."
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 974 "Macro [$inst getName] has no place in the floorplan."
  }
}

# ==============================================================================
# Pins
# ==============================================================================
# Bits of a port pattern, in index order.
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    utl::error FLW 975 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over a segment of an edge, each on its layer's track
# nearest its slot. East and west pins run north to south from the given
# distances below the north edge, north pins west to east.
proc place_edge_pins { names edge layer from to } {
  set step  [expr { ($to - $from) / [llength $names] }]
  set index 0
  foreach name $names {
    set offset [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      east  { set location [list $fp::die_width [expr { $fp::die_height - $offset }]] }
      west  { set location [list 0 [expr { $fp::die_height - $offset }]] }
      north { set location [list $offset $fp::die_height] }
    }
    if { $edge == "north" } {
      set size {0.024 0.3}
    } else {
      set size {0.3 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Lanes in the neighbor's order, in the middle third of the long edges
proc lane_pins { lane } {
  set names {}
  foreach pattern {req_valid req_ready req_data* rsp_valid rsp_data*} {
    lappend names {*}[port_bits lane${lane}_$pattern]
  }
  return $names
}

set lane_from [expr { $fp::die_height - $fp::lane_y1 }]
set lane_to   [expr { $fp::die_height - $fp::lane_y0 }]

place_edge_pins [concat [lane_pins 0] [lane_pins 1]] east M4 $lane_from $lane_to
place_edge_pins [concat [lane_pins 2] [lane_pins 3]] west M4 $lane_from $lane_to

# Test, clocks, resets and control on the north edge, within the spine
set north_pins {}
foreach pattern {
  scan_in* scan_en test_mode
  rst_n clk aclk aresetn
  s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*
  irq scan_out*
} {
  lappend north_pins {*}[port_bits $pattern]
}
place_edge_pins $north_pins north M5 [expr { $fp::spine_x0 + 2 }] [expr { $fp::spine_x1 - 2 }]

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 976 "Port [$bterm getName] has no place on the die edge."
  }
}

puts "Floorplan: 8 banks, 4 MA macros, [llength $north_pins] north pins, lanes from y $fp::lane_y0 to $fp::lane_y1 um"
