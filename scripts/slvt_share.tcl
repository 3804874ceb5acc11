# ==============================================================================
# slvt_share.tcl
# SLVT share of the cells of both levels
# ==============================================================================
# Cells are counted as the sign-off report's placed_cells: standard cells of
# LEF class CORE, without taps, fill, decap or macros. The bank counts once
# for each instance in the top.
set limit $::env(CFM_SLVT_LIMIT)

# Cells and SLVT cells of one database
proc count_cells { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt  0
  set banks 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] == "cfm_bank" } {
      incr banks
    }
    if { [$master getType] != "CORE" || [string match DECAP* [$master getName]] } continue
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $banks]
}

lassign [count_cells $::env(CFM_SLVT_TOP_ODB)]  top_cells  top_slvt  banks
lassign [count_cells $::env(CFM_SLVT_BANK_ODB)] bank_cells bank_slvt -

# ==============================================================================
# Share
# ==============================================================================
set problems {}
if { $banks != 8 } {
  lappend problems "the top holds $banks banks, not 8"
}
if { $top_cells == 0 || $bank_cells == 0 } {
  lappend problems "a level has no standard cells"
}

set cells [expr { $top_cells + $banks * $bank_cells }]
set slvt  [expr { $top_slvt + $banks * $bank_slvt }]
set share [expr { $cells ? 100.0 * $slvt / $cells : 100.0 }]
if { $share > $limit } {
  lappend problems [format "SLVT share %.1f%% (at most %.1f%%)" $share $limit]
}

puts [format "top    %6d cells, %6d SLVT (%4.1f%%)" $top_cells $top_slvt \
        [expr { $top_cells ? 100.0 * $top_slvt / $top_cells : 0 }]]
puts [format "bank   %6d cells, %6d SLVT (%4.1f%%), %d instances" $bank_cells $bank_slvt \
        [expr { $bank_cells ? 100.0 * $bank_slvt / $bank_cells : 0 }] $banks]
foreach problem $problems {
  puts "problem: $problem"
}
set verdict [expr { $problems == {} ? "PASS" : "FAIL" }]
puts [format "RESULT %s SLVT %d of %d cells, %.1f%% (at most %.1f%%)" $verdict $slvt $cells $share $limit]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
