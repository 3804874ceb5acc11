# ==============================================================================
# report_clock.tcl
# Clock tree figures of a built bank
# ==============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CFM_CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [file exists $::env(CFM_CHECK_SPEF)] } {
  read_spef $::env(CFM_CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Each clock pin falls in one group by the driver of its net.
proc group_of { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set driver [$iterm getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return gated
    } elseif { [string match clkleaf_input_* [$driver getName]] } {
      return input
    }
  }
  return free
}

# ==============================================================================
# Structure
# ==============================================================================
set tree_buffers [dict create]
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match clkbuf_* [$inst getName]] } {
    dict incr tree_buffers $master
  } elseif { [string match clkleaf_* [$inst getName]] || [string match ICG* $master] } {
    dict incr leaf_drivers $master
  }
}
puts "Clock tree buffers: $tree_buffers"
puts "Clock leaf drivers: $leaf_drivers"

# ==============================================================================
# Latency by group and corner
# ==============================================================================
# The latencies are the sign-off SDC helper's, midway between early and late.
set groups [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set group [group_of $inst]
  dict for {corner seconds} $corners {
    dict lappend groups $corner $group [expr { $seconds * 1e12 }]
    dict lappend groups $corner all [expr { $seconds * 1e12 }]
  }
}

dict for {corner by_group} $groups {
  set lists [dict create]
  foreach {group value} $by_group {
    dict lappend lists $group $value
  }
  dict for {group values} $lists {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    puts [format "Latency %-5s %-7s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner $group \
      [llength $values] [lindex $values 0] [expr { $sum / [llength $values] }] [lindex $values end]]
  }
}
