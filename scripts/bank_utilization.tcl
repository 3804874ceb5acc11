# ==============================================================================
# bank_utilization.tcl
# Bank utilization before the clock tree
# ==============================================================================
# Standard cells, taps and macros over the core. The outline moves in groups
# of eight rows up and in single sites across, so the band is the change in
# utilization that one step of each makes.
set target      $::env(CFM_UTIL_TARGET)
set row_group   $::env(CFM_UTIL_ROW_GROUP)

if { ![file readable $::env(CFM_UTIL_ODB)] } {
  error "cannot read $::env(CFM_UTIL_ODB)"
}
read_db $::env(CFM_UTIL_ODB)
set block [ord::get_db_block]

# ==============================================================================
# Areas
# ==============================================================================
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  switch -glob -- "[$master getType] [$master getName]" {
    "BLOCK *"        { set macro_area [expr { $macro_area + $area }] }
    "CORE_WELLTAP *" { set tap_area   [expr { $tap_area + $area }] }
    "CORE_SPACER *"  -
    "* DECAP*"       { }
    "CORE *"         { set cell_area  [expr { $cell_area + $area }] }
    default          { error "unexpected master [$master getName] of type [$master getType]" }
  }
}

set core        [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area   [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

# ==============================================================================
# Band from the outline's grid
# ==============================================================================
set row  [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set band [expr { $target * ($row_group * $row_height / $core_height + $site_width / $core_width) }]

puts [format "standard cells %9.1f um2" $cell_area]
puts [format "taps           %9.1f um2" $tap_area]
puts [format "macros         %9.1f um2" $macro_area]
puts [format "core           %9.1f um2 (%.3f x %.3f um)" $core_area $core_width $core_height]
puts [format "band           %9.2f points (%d rows of %.3f um, one site of %.3f um)" \
        $band $row_group $row_height $site_width]

set verdict [expr { abs($utilization - $target) <= $band ? "PASS" : "FAIL" }]
puts [format "RESULT %s utilization %.2f%% (%.1f%% +/- %.2f)" $verdict $utilization $target $band]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
