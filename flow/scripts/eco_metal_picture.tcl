# ---------------------------------------------------------------------------
# eco_metal_picture.tcl : rerouted nets and used spares of the metal ECO
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rerouted nets in one colour, the spare cells that they join in another
proc draw_metal_eco {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $::env(NETS) {
    select -type Net -name $name -highlight 0
  }
  foreach name $::env(SPARES) {
    select -type Inst -name $name -highlight 2
  }
  gui::fit
  save_image -width 2000 $::env(IMAGE).png
}

gui::show draw_metal_eco false
