# ---------------------------------------------------------------------------
# write_views_liberty.tcl : timing model of the die, one corner
# ---------------------------------------------------------------------------

# One corner a session, because with several loaded a model takes clock
# arrivals that mix the corners.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The bond pads are left out as in the netlists. Sign-off's extraction
# names them but connects nothing to them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    odb::dbInst_destroy $inst
  }
}

# The functional constraints without set_driving_cell, which would count a
# board driver into every arc
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

puts [format "views %s: setup %.3f hold %.3f" $::env(CORNER) [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name afc_chip_$::env(CORNER) -cell_name afc_chip $::env(LIBERTY_FILE)
