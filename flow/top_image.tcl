# ==============================================================================
# top_image.tcl
# Picture of the placed top
# ==============================================================================
# At the top's scale a standard cell is smaller than a pixel, so the cells
# are shown by the placement density map, over the macros and the pins.
read_db $::env(CFM_CHECK_ODB)

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(CFM_IMAGE_WIDTH) $::env(CFM_IMAGE)
}
gui::show $view false
