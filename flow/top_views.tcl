# ==============================================================================
# top_views.tcl
# Abstract and one-corner timing view of the routed top
# ==============================================================================
# A timing view is written in a session of its own, with CORNERS naming
# one corner. With several corners loaded, a view takes the slow corner's
# clock-to-output and hides hold misses from the chip.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

# ==============================================================================
# Abstract
# ==============================================================================
if { [info exists ::env(CFM_VIEW_LEF)] } {
  file mkdir [file dirname $::env(CFM_VIEW_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(CFM_VIEW_LEF)
}

# ==============================================================================
# Timing view
# ==============================================================================
if { [info exists ::env(CFM_VIEW_LIB)] } {
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    utl::error FLW 973 "A timing view is written with one corner loaded, not '$corner'."
  }

  # The parasitics come first, so that the SDC's mean clock arrival is taken
  # on the extracted tree.
  read_spef $::env(CFM_CHECK_SPEF)

  # The SDC is read with its driving cells left out, because
  # write_timing_model would add the input driver's delay to every arc and
  # so give the chip more hold than flat timing has. Scan enable and test
  # mode stay free, so the view holds the arcs of both modes.
  rename set_driving_cell cfm_set_driving_cell
  proc set_driving_cell { args } {}
  set ::clock_tree_built 1
  read_sdc $::env(CFM_SDC_FILE)
  rename set_driving_cell {}
  rename cfm_set_driving_cell set_driving_cell

  set_propagated_clock [all_clocks]

  # The source latency of both clocks belongs to the chip.
  set_clock_latency -source 0 [all_clocks]

  file mkdir [file dirname $::env(CFM_VIEW_LIB)]
  write_timing_model -library_name cfm_top_$corner -cell_name cfm_top $::env(CFM_VIEW_LIB)
}
