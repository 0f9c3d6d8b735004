# ---------------------------------------------------------------------------
# floorplan_pads.tcl : pad ring, version tie cells kept
# ---------------------------------------------------------------------------

source $::env(PAD_RING_TCL)

# ===========================================================================
# Version tie cells
# ===========================================================================
# The flow's tie fan-out repair, which follows this script, replaces every
# tie cell by new ones at its loads under new names. The four tie cells of
# the ID version field keep their names and nets, so that a later version
# change can find them and the netlist check can hold them.
set version_ties [get_cells u_core.u_csr.g_version*]
if {[llength $version_ties] != 4} {
  error "found [llength $version_ties] version tie cells, expected 4"
}
set_dont_touch $version_ties
foreach tie $version_ties {
  foreach pin [get_pins -of_objects $tie -filter "direction == output"] {
    set_dont_touch [get_nets -of_objects $pin]
  }
}
puts "version tie cells kept: [llength $version_ties]"
