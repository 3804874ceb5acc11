# ==============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed block
# ==============================================================================
# Fails on an unconstrained endpoint or other timing setup fault, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin. The
# SDC named in CFM_CHECK_SDC is read alone, so each mode gets its own run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

set block    [ord::get_db_block]
set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL: $message"
}

proc microns { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ==============================================================================
# Constraints
# ==============================================================================
set sdc $::env(CFM_CHECK_SDC)

# A query that matches nothing gives only a warning, so the reader's output
# is kept and searched.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {not found|no valid objects} $line] } {
    fail "[file tail $sdc]: $line"
  }
}

source [file join [file dirname [info script]] release_case.tcl]
source [file join [file dirname [info script]] top_check_exceptions.tcl]

set setup_report $::env(REPORTS_DIR)/check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose > $setup_report
set report [open $setup_report]
# The two warnings that the top's exceptions can excuse list their ports
# and endpoints, each of which is judged, and every one must be read.
set warning ""
set listed  [dict create]
set read    [dict create]
foreach line [split [read $report] "\n"] {
  if { [string match "Warning:*" $line] } {
    set warning $line
    if { [regexp {There (?:is|are) ([0-9]+) (input ports? missing set_input_delay|unconstrained endpoints?)} $line -> count kind] } {
      set kind [expr { [string match input* $kind] ? "inputs" : "endpoints" }]
      dict set listed $kind $count
      dict set read $kind 0
    } else {
      fail "[file tail $sdc]: $line"
    }
  } elseif { [regexp {missing set_input_delay} $warning] && [regexp {^\s+(\S+)$} $line -> port] } {
    dict incr read inputs
    check_unclocked_input $port
  } elseif { [regexp {unconstrained endpoint} $warning] && [regexp {^\s+(\S+)$} $line -> pin] } {
    dict incr read endpoints
    check_unconstrained_endpoint $pin
  } elseif { ![regexp {^\s} $line] } {
    set warning ""
  } elseif { [regexp {missing set_input_delay|unconstrained endpoint} $warning] } {
    fail "[file tail $sdc]: unread line of check_setup: $line"
  }
}
close $report
dict for {kind count} $listed {
  if { [dict get $read $kind] != $count } {
    fail "[file tail $sdc]: check_setup lists $count $kind without constraints, of which [dict get $read $kind] were read"
  }
}
report_exceptions_seen

# ==============================================================================
# Macros
# ==============================================================================
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { $macros == {} } {
  fail "no macro found"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } continue
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
         [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
}

# ==============================================================================
# Supplies
# ==============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } continue
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr { $unconnected - 10 }] more supply pins are unconnected"
}

# Before legalization the cells' rails are off the rows, so the grid is
# then checked with its macros and without standard cells.
set grid_scope {}
if { ![info exists ::env(CFM_CHECK_LEGAL)] || !$::env(CFM_CHECK_LEGAL) } {
  set grid_scope -floorplanning
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } continue
  if { [catch { check_power_grid -net [$net getName] {*}$grid_scope } message] } {
    fail "the grid of [$net getName] leaves instances unconnected: $message"
  }
}

# ==============================================================================
# Verdict
# ==============================================================================
if { $failures > 0 } {
  utl::error FLW 941 "[file tail $::env(CFM_CHECK_ODB)] with [file tail $sdc]: $failures failures."
}
puts "PASS: [file tail $::env(CFM_CHECK_ODB)] with [file tail $sdc]: constraints, macros and supplies"
