# ---------------------------------------------------------------------------
# afc_chip_shift.sdc : scan shift mode constraints of the chip
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk -period 40.000 [get_ports clk]

set_clock_uncertainty -setup 1.200 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Mode
# ===========================================================================
# Test mode replaces the TDM and SPI clocks by the core clock and bypasses
# the reset synchronizers. Scan enable stays free, so that both shift and
# capture are timed.
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Board
# ===========================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ===========================================================================
# Scan ports (clk)
# ===========================================================================
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# The tester's delays count from the clock edge at the pad pin.
set clk_tester   [list -clock clk]

set_input_delay  {*}$clk_tester -max 10.0 $scan_inputs
set_input_delay  {*}$clk_tester -min  0.0 $scan_inputs
set_output_delay {*}$clk_tester -max 10.0 $scan_outputs
set_output_delay {*}$clk_tester -min  0.0 $scan_outputs

# ===========================================================================
# Asynchronous pins
# ===========================================================================
# The reset pin drives the asynchronous resets directly in test mode, so its
# delay to them is bounded.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The bypass strap is static and is read through a synchronizer in the core.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports bypass]
set_false_path -hold -from [get_ports bypass]

# ===========================================================================
# Functional pins
# ===========================================================================
set functional_inputs  [get_ports {tdm_fsync tdm_mic_in tdm_feed_in spi_cs_n spi_mosi}]
set functional_outputs [get_ports {tdm_mic_out tdm_dac_out spi_miso irq}]

# The tester holds the functional inputs still during shift, so their paths
# are only bounded.
set_max_delay 9.7 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# The tester does not strobe the functional outputs during shift.
set_max_delay 9.7 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
