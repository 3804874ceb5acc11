# ==============================================================================
# views.tcl
# Abstract and one-corner timing view of the routed bank
# ==============================================================================
# A timing view is written in a session of its own, with CORNERS naming
# one corner. With several corners loaded, every view took the slow
# clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

# ==============================================================================
# Abstract
# ==============================================================================
if { [info exists ::env(CFM_VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(CFM_VIEW_LEF)
}

# ==============================================================================
# Timing view
# ==============================================================================
if { [info exists ::env(CFM_VIEW_LIB)] } {
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    utl::error FLW 971 "A timing view is written with one corner loaded, not '$corner'."
  }

  # The flow's SDC is read with its driving cells left out, because
  # write_timing_model would add the input driver's delay (25 ps) to every
  # arc and so give the top 23 ps of hold that flat timing does not have.
  # Scan enable and test mode stay free, so the view holds the shift arcs.
  rename set_driving_cell cfm_set_driving_cell
  proc set_driving_cell { args } {}
  set ::clock_tree_built 1
  read_sdc $::env(CFM_SDC_FILE)
  rename set_driving_cell {}
  rename cfm_set_driving_cell set_driving_cell

  read_spef $::env(CFM_CHECK_SPEF)
  set_propagated_clock [all_clocks]

  # The model carries the clock's source latency, which belongs to the top.
  set_clock_latency -source 0 [all_clocks]

  file mkdir [file dirname $::env(CFM_VIEW_LIB)]
  write_timing_model -library_name cfm_bank_$corner -cell_name cfm_bank $::env(CFM_VIEW_LIB)
}
