# ---------------------------------------------------------------------------
# save_images.tcl : pictures of a stage from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The display controls exist only inside the viewer, so the pictures are
# drawn from a procedure that it runs.
proc draw_stage {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # Whole die with the power grid, then the cells alone
  save_image -width 2000 $::env(IMAGE).png

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 2000 $::env(IMAGE)_cells.png
}

gui::show draw_stage false
