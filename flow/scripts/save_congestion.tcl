# ---------------------------------------------------------------------------
# save_congestion.tcl : global-route congestion map of a placed stage
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Tracks and layer adjustments as in the flow, so that the map shows the
# capacity that the layout's global routing had
source $::env(TRACKS_TCL)
source $::env(LAYERS_TCL)
global_route -allow_congestion -verbose

proc draw_congestion {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -width 2000 $::env(IMAGE)
}

gui::show draw_congestion false
