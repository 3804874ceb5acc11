# ==============================================================================
# outline.tcl
# Bank outline from the synthesized area
# ==============================================================================
# Utilization counts standard cells, taps and macros over the core, on the
# placed database before the clock tree. The netlist lacks scan, taps and
# placement buffering, so each is added here before the core is sized.

set block      [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site       [$tap_master getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# ==============================================================================
# Areas in the netlist
# ==============================================================================
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]

  # each plain flop becomes the scan flop of the same drive
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt] } {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr { $scan_area + [master_area $scan_master] - [master_area $master] }]
    incr flops
  }
}

set repair_area [expr { $cell_area * $::env(CFM_REPAIR_GROWTH) }]

# The two counter macros stand in one column, which sets the least height.
set column_height 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_cnt_sram_* [$inst getName]] } {
    set column_height [expr { $column_height + [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  }
}

# ==============================================================================
# Core size
# ==============================================================================
# Taps depend on the outline, so the core is sized twice.
# The height is set in groups of eight rows (2.16 um) by the top's outline
# (CFM_ROW_GROUPS), and the width follows from the area, so that the
# utilization is met within one site column.
set tap_area     [master_area $tap_master]
set utilization  $::env(CFM_UTILIZATION)
set group_height [expr { 8 * $row_height }]
set row_groups   $::env(CFM_ROW_GROUPS)
if { $row_groups * $group_height < $column_height } {
  utl::error FLW 902 "CFM_ROW_GROUPS $row_groups gives a core lower than the counter column ($column_height um)."
}
set core_height  [expr { $row_groups * $group_height }]
set taps         0

for { set pass 0 } { $pass < 2 } { incr pass } {
  set placed_area [expr { $cell_area + $scan_area + $repair_area + $taps * $tap_area + $macro_area }]
  set core_area   [expr { $placed_area / $utilization }]
  set core_width  [expr { $core_area / $core_height }]

  # Two end caps in each row, and a tap every 50 um of row, since the taps
  # of neighbouring rows are staggered by the kit's distance of 25 um.
  set rows [expr { int($core_height / $row_height) }]
  set taps [expr { $rows * (2 + int($core_width / 50.0)) }]
}

# Whole sites across, and rows in groups of eight (2.16 um). An even
# number of rows ends the followpins on the same rail at both edges. Eight
# put the north macros, flush with the top edge, at the same phase of the
# 48 nm M4 track pitch as the south ones. At the other phase the router
# found no track through their pins (DRT-0419) and left a read data pin
# open. One site column moves utilization by about 0.04 points.
set sites        [expr { int(ceil($core_width / $site_width)) }]
set core_width   [expr { $sites * $site_width }]
set margin_x     $::env(CFM_CORE_MARGIN_X)
set margin_y     $::env(CFM_CORE_MARGIN_Y)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin_x + $core_width }] [expr { 2 * $margin_y + $core_height }]]

# ==============================================================================
# Record
# ==============================================================================
puts [format "Outline: %-26s %9.1f um2" "standard cells"            $cell_area]
puts [format "Outline: %-26s %9.1f um2" "scan flops ($flops)"        $scan_area]
puts [format "Outline: %-26s %9.1f um2" "placement repair"          $repair_area]
puts [format "Outline: %-26s %9.1f um2" "taps ($taps)"              [expr { $taps * $tap_area }]]
puts [format "Outline: %-26s %9.1f um2" "macros"                    $macro_area]
puts [format "Outline: %-26s %9.1f um2" "core at $utilization"      [expr { $core_width * $core_height }]]
puts [format "Outline: core %.3f x %.3f um, die %s" $core_width $core_height $::env(DIE_AREA)]
