# ---------------------------------------------------------------------------
# eco_picture.tcl : the ECO's new cells on the routed die
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Patch cells and repair buffers in one colour, spare clusters in another
proc draw_eco {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $::env(NEW_CELLS) {
    select -type Inst -name $name -highlight 0
  }
  select -type Inst -name spare_* -highlight 2
  gui::fit
  save_image -width 2000 $::env(IMAGE).png
}

gui::show draw_eco false
