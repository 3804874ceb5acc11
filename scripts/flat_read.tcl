# ==============================================================================
# flat_read.tcl
# Reads both levels flat into one sta session
# ==============================================================================
# Sourced by flat_timing.tcl and boundary_skew.tcl. Every problem is added
# to ::problems, which the caller reports; a file that can't be read stops
# the session, so that no result is written.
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
