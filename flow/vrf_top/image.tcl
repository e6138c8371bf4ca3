# ----------------------------------------------------------------------------
# image.tcl  Picture of the top without the supply grid
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_DB)

# Display controls exist only inside the GUI, so the view is set up in a
# script that the offscreen GUI runs before it closes.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(IMAGE_WIRES)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(IMAGE_FILE)
}
gui::show $view false
