# ==============================================================================
# flat_read.tcl
# Reads both levels flat into one sta session
# ==============================================================================
# Sourced by flat_timing.tcl, partition_budget.tcl and boundary_skew.tcl.
# Every problem is added to ::problems, which the caller reports; a file
# that can't be read stops the session, so that no result is written.
set ::problems {}

proc env_list { name } {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc must_read { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  return $path
}

set design [lindex [env_list CFM_FLAT_DESIGN] 0]
set corner [lindex [env_list CFM_FLAT_CORNER] 0]
set mode   [lindex [env_list CFM_FLAT_MODE] 0]

# ==============================================================================
# Liberty and netlists
# ==============================================================================
# The bank's own Liberty views must stay out: with them the banks would be
# timed as black boxes.
foreach path [env_list CFM_FLAT_LIBS] {
  read_liberty [must_read $path]
}

foreach path [env_list CFM_FLAT_NETLISTS] {
  read_verilog [must_read $path]
}
link_design $design

# Physical cells (taps, fill, decap) have no Liberty and stay black boxes.
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] $cell
}
dict for {name cell} $masters {
  if { [get_property $cell is_hierarchical] || [get_lib_cells -quiet */$name] != {} } continue
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    lappend ::problems "cell $name has no Liberty"
  }
}

# ==============================================================================
# Parasitics
# ==============================================================================
foreach path [env_list CFM_FLAT_SPEF] {
  read_spef [must_read $path]
}

set blocks [env_list CFM_FLAT_BLOCKS]
if { $blocks != {} } {
  set block_spef [must_read [lindex [env_list CFM_FLAT_BLOCK_SPEF] 0]]
  foreach instance $blocks {
    if { [get_cells -quiet $instance] == {} } {
      error "the design has no instance $instance"
    }
    read_spef -path $instance $block_spef
  }
}

# ==============================================================================
# Constraints
# ==============================================================================
# The mode's SDC is read as the flow reads it. Once the top has a clock tree
# every clock is propagated, so the banks' own trees count as well.
set ::clock_tree_built [lindex [env_list CFM_FLAT_TREE] 0]
foreach path [env_list CFM_FLAT_SDC] {
  read_sdc [must_read $path]
}

# The top's SDC derates only the macro that the spine holds. The banks'
# session macros have a typical view only too, so they get the 10% that the
# bank's SDC gives them.
foreach name [env_list CFM_FLAT_TYPICAL_ONLY] {
  set cells [get_lib_cells -quiet */$name]
  if { $cells == {} } {
    lappend ::problems "no Liberty cell $name to derate"
    continue
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late  1.10 -cell_delay $cells
}

# Every clock named for the design must exist.
foreach name [env_list CFM_FLAT_CLOCKS] {
  if { [get_clocks -quiet $name] == {} } {
    lappend ::problems "clock $name is missing"
  }
}

# ==============================================================================
# Clock-gate test enables
# ==============================================================================
# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, so every register behind such a gate would have no check at all. A port
# named in CFM_FLAT_RELEASE that the mode holds at 1 is therefore released,
# and each of its loads other than a clock-gate test enable is held at 1 in
# its place, through buffers and across both levels. The released enables
# are listed in ::released_pins.
set ::released_pins {}

proc leaf_name { pin } {
  return [string map {\\ ""} [get_full_name $pin]]
}

# Leaf loads of a net, through buffers, and the buffers' pins
proc release_loads { net } {
  set loads {}
  set passed {}
  foreach pin [sta::net_load_pins $net] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell liberty_cell]
    if { $master != {} && [get_property $master is_buffer] } {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lassign [release_loads [get_nets -of_objects $output]] below through
      lappend loads {*}$below
      lappend passed $pin $output {*}$through
    } else {
      lappend loads $pin
    }
  }
  return [list $loads $passed]
}

# Leaf pins held at a constant, by name
proc constant_pins { } {
  set values [dict create]
  foreach pin [get_pins -hierarchical *] {
    set value [sta::pin_sim_logic_value $pin]
    if { $value in {0 1} } {
      dict set values [leaf_name $pin] $value
    }
  }
  return $values
}

foreach name [env_list CFM_FLAT_RELEASE] {
  set port [get_ports -quiet $name]
  set net  [get_nets -quiet $name]
  if { $port == {} || $net == {} } {
    error "the design has no port $name to release"
  }
  set value [sta::pin_case_logic_value [sta::find_pin $name]]
  if { $value != 1 } {
    puts "Note: $name is held at $value, which leaves the clock gates to their enables, so nothing is released"
    continue
  }

  set before [constant_pins]
  lassign [release_loads $net] loads passed
  unset_case_analysis $port
  set free [dict create]
  set gates 0
  set held  0
  foreach pin $loads {
    if { [regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]
         && [get_property $pin lib_pin_name] == "SE" } {
      lappend ::released_pins [leaf_name $pin]
      dict set free [leaf_name $pin] 1
      incr gates
    } else {
      set_case_analysis 1 $pin
      incr held
    }
  }
  foreach pin $passed {
    dict set free [leaf_name $pin] 1
  }

  # Every other constant of the mode must stay as it was: only the port's
  # buffers and the released enables may change.
  set after [constant_pins]
  set changed {}
  set kept 0
  dict for {pin was} $before {
    if { [dict exists $free $pin] } continue
    if { [dict exists $after $pin] && [dict get $after $pin] == $was } {
      incr kept
    } else {
      lappend changed $pin
    }
  }
  dict for {pin now} $after {
    if { ![dict exists $before $pin] } {
      lappend changed $pin
    }
  }
  if { $changed != {} } {
    lappend ::problems "releasing $name changed the constant at [llength $changed] other pins ([lrange $changed 0 9])"
  }
  if { $gates == 0 } {
    lappend ::problems "$name reaches no clock-gate test enable"
  }
  puts [format "Note: %s released at %d clock-gate test enables, through %d buffers, and held at 1 on its %d other loads; %d other constants unchanged" \
          $name $gates [expr { [llength $passed] / 2 }] $held $kept]
}
