# ---------------------------------------------------------------------------
# report_timing.tcl : placed layout timed in one mode and corner
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Wires by the platform's layer figures, clocks ideal before the tree
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ===========================================================================
# Worst paths
# ===========================================================================
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

# ===========================================================================
# Summary
# ===========================================================================
set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
puts [format "timing %s: wns %.3f tns %.3f hold %.3f" $::env(MODE) \
  [expr {min(0.0, $setup)}] $tns $hold]
puts [format "timing %s: worst setup slack %.3f" $::env(MODE) $setup]
