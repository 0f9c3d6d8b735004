# ---------------------------------------------------------------------------
# write_netlist.tcl : a stage's database written as Verilog
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Ports that the comparison leaves out, such as the scan outputs
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# The pad ring's bond pads, corners and fillers carry no logic
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(NETLIST_FILE)
