# ---------------------------------------------------------------------------
# cts_repair.tcl : timing repair against the built clock tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
source [file join [file dirname [info script]] timing_modes.tcl]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
