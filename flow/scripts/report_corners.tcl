# ---------------------------------------------------------------------------
# report_corners.tcl : setup and hold of a stage, one mode, two corners
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ===========================================================================
# Worst paths
# ===========================================================================
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 3
}

# ===========================================================================
# Summary
# ===========================================================================
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold  [worst_slack -min -scene $corner]
  set tns   [total_negative_slack -max -scene $corner]
  set hold_tns [total_negative_slack -min -scene $corner]
  puts [format "timing %s %s: setup %.3f wns %.3f tns %.3f hold %.3f hold_tns %.3f" $::env(MODE) $corner \
    $setup [expr {min(0.0, $setup)}] $tns $hold $hold_tns]
}
