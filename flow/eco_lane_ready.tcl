# ==============================================================================
# eco_lane_ready.tcl
# Netlist patch of the lane ready gate on a routed top
# ==============================================================================
# Sourced by flow/eco.tcl after it has noted every net's pins, so that the
# nets changed here lose their wires and are routed again.
#
# The lane front drives laneN_req_ready with its ready register ANDed with
# the rst_n pin, and its own accept logic and data enables read the
# register alone (cfm_lane_front, "Ready and MA drain"). A layout built
# from a netlist in which the accept logic also read the gated output has
# the pin reaching the lane front's clock-gate enables, lookup_ce and
# ready_q. This patch gives such a netlist the logic of the current RTL:
#
# * a gate that reads the pin (through buffers) and does not lead to a
#   laneN_req_ready port has the pin's input moved to the net of another of
#   its inputs, which for an AND is the gate with the pin held at 1;
# * a gate that leads to the port keeps the pin, and every load of its
#   output (through buffers) that does not lead to the port is moved to the
#   net of the gate's other input, the register's value.
#
# Only AND gates are patched; any other cell that reads the pin inside a
# lane front stops the stage. On a netlist of the current RTL nothing is
# moved, and the stage says so. The check at the end fails if the pin still
# reaches anything in a lane front but the port's gate and buffers.

proc cfm_is_buffer { inst } {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc cfm_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" && ![$iterm isSpecial] } {
      return $iterm
    }
  }
  return "NULL"
}

proc cfm_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isSpecial] } continue
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } continue
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } continue
    lappend inputs $iterm
  }
  return $inputs
}

# Nets of a net's buffer tree, the net first
proc cfm_buffer_tree { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } continue
      set inst [$iterm getInst]
      if { ![cfm_is_buffer $inst] } continue
      set out [cfm_output_iterm $inst]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        lappend nets [$out getNet]
      }
    }
  }
  return $nets
}

proc cfm_reaches_ready_port { net } {
  foreach tree_net [cfm_buffer_tree $net] {
    foreach bterm [$tree_net getBTerms] {
      if { [string match {lane*_req_ready} [$bterm getName]] } {
        return 1
      }
    }
  }
  return 0
}

# Gates that read the pin through its buffer tree, as {iterm net} pairs
proc cfm_pin_gates { block } {
  set pin [$block findBTerm rst_n]
  if { $pin eq "NULL" } {
    utl::error FLW 990 "No rst_n port in the top."
  }
  set gates {}
  foreach net [cfm_buffer_tree [$pin getNet]] {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } continue
      set inst [$iterm getInst]
      if { [cfm_is_buffer $inst] } continue
      lappend gates [list $iterm $net]
    }
  }
  return $gates
}

proc cfm_other_input_net { iterm } {
  foreach other [cfm_signal_inputs [$iterm getInst]] {
    if { [$other getMTerm] eq [$iterm getMTerm] } continue
    if { [$other getNet] ne "NULL" } {
      return [$other getNet]
    }
  }
  utl::error FLW 991 "[[$iterm getInst] getName] has no other driven input."
}

# Moves every load of a net's buffer tree that does not lead to the port
# onto the net given, and returns how many it moved. A buffer that leads to
# the port is followed, one that does not is moved whole.
proc cfm_move_side_loads { net target } {
  set moved 0
  foreach load [$net getITerms] {
    if { [[$load getMTerm] getIoType] ne "INPUT" } continue
    set load_inst [$load getInst]
    if { [cfm_is_buffer $load_inst] } {
      set load_out [[cfm_output_iterm $load_inst] getNet]
      if { [cfm_reaches_ready_port $load_out] } {
        incr moved [cfm_move_side_loads $load_out $target]
        continue
      }
    }
    puts "ECO patch: [$load_inst getName]/[[$load getMTerm] getName] moved from [$net getName] to [$target getName]"
    $load disconnect
    $load connect $target
    incr moved
  }
  return $moved
}

proc cfm_patch_lane_ready {} {
  set block [ord::get_db_block]
  set moved_pin 0
  set moved_load 0
  foreach pair [cfm_pin_gates $block] {
    lassign $pair iterm net
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![string match {u_lane_front_*} $name] } continue
    set master [[$inst getMaster] getName]
    if { ![string match {AND[234]x*} $master] } {
      utl::error FLW 992 "$name ($master) reads rst_n in a lane front and is no AND gate."
    }
    set out [[cfm_output_iterm $inst] getNet]
    set other [cfm_other_input_net $iterm]
    if { ![cfm_reaches_ready_port $out] } {
      puts "ECO patch: $name/[[$iterm getMTerm] getName] moved from [$net getName] to [$other getName]"
      $iterm disconnect
      $iterm connect $other
      incr moved_pin
      continue
    }
    # The port's gate: loads that do not lead to the port take the register,
    # the gate's other input.
    if { [llength [cfm_signal_inputs $inst]] != 2 } {
      utl::error FLW 995 "$name ($master) leads to a lane ready port and has more than two inputs."
    }
    incr moved_load [cfm_move_side_loads $out $other]
  }
  puts "ECO patch: $moved_pin gate inputs and $moved_load loads moved off the rst_n pin"

  # The pin may now reach, inside a lane front, only gates whose output
  # tree ends at a laneN_req_ready port and at nothing else.
  set gates 0
  foreach pair [cfm_pin_gates $block] {
    lassign $pair iterm net
    set inst [$iterm getInst]
    if { ![string match {u_lane_front_*} [$inst getName]] } continue
    incr gates
    foreach tree_net [cfm_buffer_tree [[cfm_output_iterm $inst] getNet]] {
      foreach load [$tree_net getITerms] {
        if { [[$load getMTerm] getIoType] ne "INPUT" } continue
        if { [cfm_is_buffer [$load getInst]] } continue
        utl::error FLW 993 "rst_n still reaches [[$load getInst] getName] through [$inst getName]."
      }
    }
  }
  if { $gates != 4 } {
    utl::error FLW 994 "rst_n reaches $gates gates in the lane fronts, not the 4 lane ready gates."
  }
  puts "ECO patch: rst_n reaches the 4 lane ready gates alone in the lane fronts"
}

cfm_patch_lane_ready
