# ==============================================================================
# top_report_clock.tcl
# Clock arrival by register group of the top
# ==============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(CFM_CHECK_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(CFM_CHECK_SPEF)] && [file exists $::env(CFM_CHECK_SPEF)] } {
  read_spef $::env(CFM_CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
report_wns

set block [ord::get_db_block]

# ==============================================================================
# Groups
# ==============================================================================
# Return registers take a bank output through at most four buffers or
# inverters. The banks' own registers are clocked later than their pin by
# the clock tree path of their Liberty view, slow and fast.
proc bank_tree_path { view } {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late] ||
       ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early] } {
    utl::error FLW 981 "No clock tree path in [file tail $view]."
  }
  return [list $early $late]
}
lassign [bank_tree_path $::env(CFM_BANK_SLOW)] slow_early slow_late
lassign [bank_tree_path $::env(CFM_BANK_FAST)] fast_early fast_late

proc registers_after { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      lappend found $inst
    } elseif { $depth > 0 && [regexp {^(BUF|INV)} [$master getName]] } {
      lappend found {*}[registers_after [[$inst findITerm Y] getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

set returns [dict create]
foreach inst [$block getInsts] {
  if { ![string match cfm_bank [[$inst getMaster] getName]] } continue
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach register [registers_after [$iterm getNet] 4] {
        dict set returns $register 1
      }
    }
  }
}

proc group_of { inst } {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq "cfm_bank" } {
    return "bank clk pins"
  } elseif { [string match fakeram_* $master] } {
    return "MA macros"
  } elseif { [string match ICG* $master] } {
    return "clock gates"
  } elseif { [dict exists $::returns $inst] } {
    return "return registers"
  } elseif { [string match u_fanout_* $name] } {
    return "fan-out registers"
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return "gated registers"
    }
  }
  return "free registers"
}

proc instance_of { pin } {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# ==============================================================================
# Arrival by group, late at slow and early at fast
# ==============================================================================
# The banks and MA macros are registers to the timer too.
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set inst [instance_of $pin]
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  set key "$clock [group_of $inst]"
  dict lappend groups $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
proc stats { values index } {
  set list [lmap value $values { lindex $value $index }]
  set sum 0.0
  foreach value $list {
    set sum [expr { $sum + $value }]
  }
  return [list [tcl::mathfunc::min {*}$list] [expr { $sum / [llength $list] }] [tcl::mathfunc::max {*}$list]]
}

puts [format "%-28s %6s   %-22s   %-22s" Group Pins "slow late min/mean/max" "fast early min/mean/max"]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  lassign [stats $values 0] slow_min slow_mean slow_max
  lassign [stats $values 1] fast_min fast_mean fast_max
  puts [format "%-28s %6d   %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" $key [llength $values] \
    $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max]
  if { [string match "* bank clk pins" $key] } {
    puts [format "%-28s %6d   %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" "clk bank registers" [llength $values] \
      [expr { $slow_min + $slow_late }] [expr { $slow_mean + $slow_late }] [expr { $slow_max + $slow_late }] \
      [expr { $fast_min + $fast_early }] [expr { $fast_mean + $fast_early }] [expr { $fast_max + $fast_early }]]
  }
}

report_clock_skew -digits 1
report_clock_latency -digits 1
