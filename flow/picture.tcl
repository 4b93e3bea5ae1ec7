# Picture of a layout

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the signal wires of a routed layout, or the cell density of a placed one
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(PICTURE_WIRES) eq "1"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement rebuild
  }
  gui::fit
  save_image -width 800 $::env(PICTURE_FILE)
}

# Save the picture offscreen
gui::show draw_picture false
