# ==============================================================================
# top_rc.tcl
# Wire parasitics of every stage
# ==============================================================================
# The platform's layer values, with each routing layer's resistance and
# capacitance scaled to the extraction that sign-off reads.
#
# On top run 26, sign-off's extraction of the routed top gave signal nets
# longer than 10 um 12 to 15% more wire capacitance than the flow's
# estimate on the same nets' global routes (median of 22,000 nets), and the
# worst setup path's stages were each 5 to 10% slower: the global route read
# -15.5 ps of setup and sign-off -91.3 ps on the same netlist. With the
# layers' capacitance scaled by 1.14 and their resistance by 1.15, the
# estimate on that global route gave the worst path -91.3 ps and a total of
# -11,636 ps against sign-off's -9,191 ps (capacitance alone: -51.3 ps and
# -5,338 ps). Placement, the tree's repair and the global route's report
# then judge the wires as sign-off will, and the repairs buffer and size
# the long nets for them.
set ::cfm_resistance_scale  1.15
set ::cfm_capacitance_scale 1.14

rename set_layer_rc cfm_platform_set_layer_rc
rename set_wire_rc  cfm_platform_set_wire_rc

# The routing layers' values, scaled (M1 keeps the platform's token
# capacitance; vias keep theirs, as sign-off takes them).
proc set_layer_rc { args } {
  if { [dict exists $args -layer] } {
    dict set ::cfm_platform_rc([dict get $args -layer]) r [dict get $args -resistance]
    if { [dict exists $args -capacitance] } {
      dict set ::cfm_platform_rc([dict get $args -layer]) c [dict get $args -capacitance]
      if { [dict get $args -layer] ne "M1" } {
        dict set args -capacitance [expr { [dict get $args -capacitance] * $::cfm_capacitance_scale }]
      }
    }
    dict set args -resistance [expr { [dict get $args -resistance] * $::cfm_resistance_scale }]
  }
  cfm_platform_set_layer_rc {*}$args
}

# The platform's average for signal wires, scaled the same way.
proc set_wire_rc { args } {
  if { [dict exists $args -signal] } {
    dict set args -resistance [expr { [dict get $args -resistance] * $::cfm_resistance_scale }]
    dict set args -capacitance [expr { [dict get $args -capacitance] * $::cfm_capacitance_scale }]
  }
  cfm_platform_set_wire_rc {*}$args
}

source $::env(PLATFORM_DIR)/setRC.tcl

rename set_layer_rc {}
rename set_wire_rc  {}
rename cfm_platform_set_layer_rc set_layer_rc
rename cfm_platform_set_wire_rc  set_wire_rc

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# on the top's mesh, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated as M5, on which the tree is routed, in place of
# the platform's 51 ohm/um average, at the platform's M5 values: the tree
# on placement parasitics already read its sinks 60 to 90 ps later than
# sign-off did on top runs 26 and 27, and the banks' taps are chosen on it.
set_wire_rc -clock -resistance [dict get $::cfm_platform_rc(M5) r] \
                   -capacitance [dict get $::cfm_platform_rc(M5) c]
