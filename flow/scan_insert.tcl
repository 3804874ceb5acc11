# ==============================================================================
# scan_insert.tcl
# Scan flops in place of plain flops
# ==============================================================================
# scan_replace fails on this kit, so each plain flop is replaced here by the
# scan flop of the same drive and threshold voltage. Both have only QN, so
# the function is unchanged. A flop with an asynchronous reset has no scan
# twin and is left as it is. Scan data is stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "The design has no port $name."
  }
  return [$bterm getNet]
}

set scan_enable [port_net $::env(CFM_SCAN_ENABLE)]
set test_mode   [port_net $::env(CFM_TEST_MODE)]

# ==============================================================================
# Flops
# ==============================================================================
set replaced 0
set unscanned {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt] } {
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] } {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set data        [[$inst findITerm D] getNet]
  set clock       [[$inst findITerm CLK] getNet]
  set output      [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D]   connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE]  connect $scan_enable
  if { $output != "NULL" } {
    [$flop findITerm QN] connect $output
  }
  incr replaced
}

# ==============================================================================
# Clock gates inserted by synthesis
# ==============================================================================
# Synthesis ties their test enable low. In shift mode test_mode must open
# them as it opens the gates of the RTL, or the chains would stop there.
set opened 0

foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } continue
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if { $net == $test_mode } continue

  set tie_cells {}
  foreach iterm [$net getITerms] {
    if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      lappend tie_cells [$iterm getInst]
    }
  }
  if { $tie_cells == {} } {
    utl::error FLW 922 "Clock gate [$inst getName] has its test enable on [$net getName], which is no constant."
  }

  $enable disconnect
  $enable connect $test_mode
  incr opened

  # a tie cell left with no load goes, with its net
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [lindex $tie_cells 0]
    odb::dbNet_destroy $net
  }
}

puts "Scan: $replaced flops replaced by scan flops, $opened synthesized clock gates opened by test_mode"
foreach entry $unscanned {
  utl::warn FLW 923 "Sequential cell left without scan: $entry"
}
