# ---------------------------------------------------------------------------
# eco_metal_antenna.tcl : antenna check of the rerouted nets
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6m_2_route.odb 6m_2_route.sdc

# A metal-only change can place no diode. The routing session inserts
# jumpers on the rerouted nets and keeps the lowest top layer that leaves no
# antenna violation, so any violation here stops the flow.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6m_3_antennas.log]
puts "metal ECO: $violations antenna violations"
if {$violations} {
  error "metal ECO: $violations antenna violations, see $::env(REPORTS_DIR)/6m_3_antennas.log"
}

write_db $::env(RESULTS_DIR)/6m_3_antenna.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6m_3_antenna.sdc
