# ==============================================================================
# save_image.tcl
# Picture of a placed database
# ==============================================================================
read_db $::env(CFM_CHECK_ODB)

# The display controls work only inside the GUI, which is started for these
# commands and closed again.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(CFM_IMAGE_WIDTH) $::env(CFM_IMAGE)
}
gui::show $view false
