# ---------------------------------------------------------------------------
# timing_modes.tcl : functional and shift modes at both corners
# ---------------------------------------------------------------------------

# Repair sees both modes, because shift adds hold paths that the functional
# constraints leave out: the chains, and the crossings, whose flip-flops all
# run on clk behind the test clock multiplexers.

# Hold into the SRAM inputs lost 0.08 ns from repair's wire estimates to
# sign-off's extraction at the fast corner, so repair aims 0.1 ns further
# there, by a larger hold uncertainty at the SRAM clock pins. Only the flow
# carries it.
proc hold_reserve_at_srams {} {
  set pins [get_pins -quiet *u_macro/?_CLK]
  if {![llength $pins]} {
    error "no SRAM clock pin found"
  }
  set_clock_uncertainty -hold 0.15 $pins
}

set_mode func
read_sdc $::env(FUNC_SDC_FILE)
hold_reserve_at_srams

# The release of the SPI shifter's clear is timed against sclk only in its
# own overlay, which the functional mode of repair reads too: its removal
# at the falling-edge miso register missed by 0.33 ns at slow (run N10),
# since sclk reaches that register after the clear is released.
read_sdc $::env(SPI_RELEASE_SDC_FILE)

set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
hold_reserve_at_srams

# Hold from scan_en lost 0.14 ns from repair's estimate to sign-off's
# extraction at the fast corner (run N4), on its long tree from the south
# pad, so repair aims 0.15 ns further there. Only the flow carries it.
set_input_delay -clock clk -min -0.15 [get_ports scan_en]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_propagated_clock [all_clocks]

# The stage writes the constraints of the mode of commands.
set_mode func
set_propagated_clock [all_clocks]
