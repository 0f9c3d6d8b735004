# ---------------------------------------------------------------------------
# power_breakdown.tcl : clock arrivals of the routed die, typical corner
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The timing graph must stand before any arrival is read, or the timer
# crashes on the first pin.
report_worst_slack -max

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# ===========================================================================
# Pad cells
# ===========================================================================
# Latest rising arrival at the core side of each clock pad cell, which is the
# pad cell's own delay from the port
foreach name $::env(PAD_PINS) {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no pin $name"
  }
  puts [format "PAD %s %.6f" $name [get_property $pin arrival_max_rise]]
}

# ===========================================================================
# Clock pins
# ===========================================================================
# Latest arrival of the active edge at every register and SRAM clock pin
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "CLOCK [get_name $clock] [plain $source]"
  }
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      puts [format "SINK %s %s %.6f" [get_name $clock] [plain $pin] [get_property $pin arrival_max_$edge]]
    }
  }
}
puts "ARRIVALS DONE"
