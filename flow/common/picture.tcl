# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ----------------------------------------------------------------------------

read_db $::env(XAE_ODB)

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells and macros only: rails and straps would cover them, and the
  # reserved-track obstructions cover M6 and M7 whole
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # One pixel to 0.2 um keeps single cells visible
  gui::fit
  save_image -resolution 0.2 $::env(XAE_IMAGE)
}

gui::show draw_picture false
