# ---------------------------------------------------------------------------
# eco_metal_fill.tcl : filler cells of the metal-only ECO
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6m_3_antenna.odb 6m_3_antenna.sdc

# The filler cells of release 1.1 stay where they are: only the check runs.
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
