# ==============================================================================
# top_routed_image.tcl
# Picture of the routed top
# ==============================================================================
read_db $::env(CFM_CHECK_ODB)

# The display controls work only inside the GUI, which is started for these
# commands and closed again. Fillers and the supply nets are hidden, so that
# the signal and clock wires show over the banks and macros.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(CFM_IMAGE_WIDTH) $::env(CFM_IMAGE)
}
gui::show $view false
