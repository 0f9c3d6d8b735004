# ---------------------------------------------------------------------------
# read_back_timing.tcl : netlist, parasitics and constraints in static timing
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design afc_chip

# The constraints as integration reads them
foreach file $::env(SDC_FILES) {
  read_sdc $file
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)

# ===========================================================================
# Results
# ===========================================================================
set tag "$::env(MODE) $::env(CORNER)"
puts [format "views timing %s: setup %.4f hold %.4f" $tag [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Latest arrival at some outputs, for the timing model's arcs
foreach port $::env(ARRIVAL_PORTS) {
  set end [find_timing_paths -to [get_ports $port] -path_delay max -unconstrained]
  if {[llength $end] != 1} {
    error "views: no path to $port"
  }
  puts [format "views arrival %s: %s %.4f" $tag $port [expr {[$end data_arrival_time] * 1e9}]]
}
