# ==============================================================================
# early_view.tcl
# Timing view of the placed bank for early top runs
# ==============================================================================
# CI does not route the bank, so the top's early run takes its bank view from
# the globally placed database with placement parasitics. One corner is
# loaded, and the SDC is read without its driving cells, as for the hand-off
# views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CFM_CHECK_ODB)

# ==============================================================================
# Abstract
# ==============================================================================
# The top's plan check in CI floorplans the top on this abstract.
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
    utl::error FLW 972 "A timing view is written with one corner loaded, not '$corner'."
  }

  rename set_driving_cell cfm_set_driving_cell
  proc set_driving_cell { args } {}
  read_sdc $::env(CFM_SDC_FILE)
  rename set_driving_cell {}
  rename cfm_set_driving_cell set_driving_cell

  if { [info exists ::env(LAYER_PARASITICS_FILE)] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(SET_RC_TCL)
  }
  estimate_parasitics -placement

  file mkdir [file dirname $::env(CFM_VIEW_LIB)]
  write_timing_model -library_name cfm_bank_$corner -cell_name cfm_bank $::env(CFM_VIEW_LIB)
}
