# ==============================================================================
# post_cts.tcl
# Equal tree depth at every leaf driver, then repair
# ==============================================================================
# The tree builder ends a few branches one level short, and the leaf
# drivers there saw the clock 40 ps early (a macro among them, which cost
# the macro's address paths as much). Each such driver gets the missing
# buffers in front of it, of the master that the deepest level uses.

set block [ord::get_db_block]

proc leaf_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tree buffers between the clock port and a leaf driver, nearest first.
proc tree_path { inst } {
  set path {}
  set net [[leaf_input $inst] getNet]
  while { [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

# ==============================================================================
# Depth of each leaf driver
# ==============================================================================
set depths [dict create]
set deepest 0
foreach inst [$block getInsts] {
  if { !([string match clkleaf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]) } continue
  set path [tree_path $inst]
  dict set depths $inst $path
  if { [llength $path] > $deepest } {
    set deepest [llength $path]
    set level_master [[[lindex $path 0] getMaster] getName]
  }
}

# ==============================================================================
# Missing levels
# ==============================================================================
set added 0
dict for {inst path} $depths {
  set missing [expr { $deepest - [llength $path] }]
  if { $missing == 0 } continue

  set pin [leaf_input $inst]
  for { set level 0 } { $level < $missing } { incr level } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $level_master] clkbuf_level_$added]
    set net [odb::dbNet_create $block clknet_level_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set pin [$buffer findITerm A]
    incr added
  }
  puts "Clock: [$inst getName] was [llength $path] levels deep, $missing $level_master added"
}
puts "Clock: every leaf driver $deepest levels below the root, $added buffers added"

global_connect

# ==============================================================================
# Budgets and repair
# ==============================================================================
source [file join [file dirname [info script]] .. post_cts.tcl]
