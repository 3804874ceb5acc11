# ==============================================================================
# release_case.tcl
# Case analysis released on clock-gate test enables
# ==============================================================================
# OpenSTA passes no rising edge through an ICG whose enable is held at 1 by
# case analysis, which leaves the registers behind it untimed (sign-off times
# them). A port named in CFM_CHECK_FREE is therefore released here, but only
# if it drives nothing but clock-gate test enables: the gates then pass the
# clock as in the mode, and their enable checks are timed as well. Sourced
# after the SDC, with fail defined by the caller.

proc enable_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^BUF} $master] } {
      lappend loads {*}[enable_loads [[$inst findITerm Y] getNet]]
    } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] == "SE" } {
      lappend loads ICG/SE
    } else {
      lappend loads "$master/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $loads]
}

if { [info exists ::env(CFM_CHECK_FREE)] } {
  foreach name $::env(CFM_CHECK_FREE) {
    set loads [enable_loads [[[ord::get_db_block] findBTerm $name] getNet]]
    if { $loads != "ICG/SE" } {
      fail "$name drives more than clock-gate test enables ($loads), so it cannot be released"
      continue
    }
    unset_case_analysis [get_ports $name]
    puts "Note: case analysis on $name released for OpenSTA; it drives only clock-gate test enables"
  }
}
