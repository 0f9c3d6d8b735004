# ---------------------------------------------------------------------------
# afc_chip_func.sdc : functional mode constraints of the chip
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk  -period   9.708 [get_ports clk]
create_clock -name bclk -period 122.000 [get_ports tdm_bclk]
create_clock -name sclk -period 100.000 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.292 [get_clocks clk]
set_clock_uncertainty -setup 3.660 [get_clocks bclk]
set_clock_uncertainty -setup 3.000 [get_clocks sclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk bclk sclk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Mode
# ===========================================================================
# Test mode selects the core clock for every domain and bypasses the reset
# synchronizers, so it must be held low for the functional clocks to exist.
set_case_analysis 0 [get_ports test_mode]

# Scan enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Board
# ===========================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ===========================================================================
# TDM interface (bclk)
# ===========================================================================
set tdm_inputs  [get_ports {tdm_fsync tdm_mic_in tdm_feed_in}]
set tdm_outputs [get_ports {tdm_mic_out tdm_dac_out}]

# The board's delays count from the clock edge at the pad pin, as the
# budgets of the interfaces give them.
set bclk_board  [list -clock bclk]

# The converters and the host launch on the falling edge of tdm_bclk and the
# chip samples on the rising edge.
set_input_delay  {*}$bclk_board -clock_fall -max 43.0 $tdm_inputs
set_input_delay  {*}$bclk_board -clock_fall -min  0.0 $tdm_inputs

# The chip launches on the falling edge and the receivers sample on the
# rising edge.
set_output_delay {*}$bclk_board -max 43.0 $tdm_outputs
set_output_delay {*}$bclk_board -min  0.0 $tdm_outputs

# ===========================================================================
# SPI interface (sclk)
# ===========================================================================
set sclk_board [list -clock sclk]

# Mode 0: the host launches spi_mosi on the falling edge and the chip
# samples it on the rising edge.
set_input_delay  {*}$sclk_board -clock_fall -max 35.0 [get_ports spi_mosi]
set_input_delay  {*}$sclk_board -clock_fall -min  0.0 [get_ports spi_mosi]

# The chip launches spi_miso on the falling edge and the host samples it on
# the rising edge.
set_output_delay {*}$sclk_board -max 35.0 [get_ports spi_miso]
set_output_delay {*}$sclk_board -min  0.0 [get_ports spi_miso]

# ===========================================================================
# Asynchronous pins
# ===========================================================================
# The reset pin is asserted asynchronously and released through the reset
# synchronizers, so only its delay to them is bounded.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The bypass strap is static and is read through a synchronizer in the core.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports bypass]
set_false_path -hold -from [get_ports bypass]

# spi_cs_n clears the SPI shifter asynchronously, and its fall releases the
# shifter well ahead of the first rising edge of spi_sclk. The core reads it
# through a synchronizer. An input delay on spi_sclk would count 35 ns into
# the bound of that crossing, so the pin is bounded on all its paths instead.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# The host reads irq as a level with no clock, so its delay from the core
# register is bounded instead of given an output delay.
set_max_delay 9.7 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# The scan inputs reach only scan data pins, which scan_en holds off in
# functional operation, so their delay is only bounded.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# ===========================================================================
# Clock domain crossings
# ===========================================================================
# Every crossing is a toggle or level into the first stage of a two-flop
# synchronizer (sync2, instances named u_*_sync), or a held word that the
# far side reads only after such a toggle has passed. Both kinds are bounded
# to one core period. The held words are found by their register names.
set sync_first_stages [get_pins -hierarchical *_sync.stage1_q*/D]

# Tick toggle from the TDM interface
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks bclk] -to $sync_first_stages
set_false_path -hold -from [get_clocks bclk] -to $sync_first_stages

# Request toggle from the SPI shifter
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks sclk] -to $sync_first_stages
set_false_path -hold -from [get_clocks sclk] -to $sync_first_stages

# Handover, reply and TDM reset toggles from the core
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks clk] -to $sync_first_stages

# Received microphone and feed words, held from the tick until the next
# tick, at least 128 bit clocks
set rx_words [get_cells -hierarchical {*rx_mic_q* *rx_feed_q*}]
set_max_delay 9.7 -ignore_clock_latency -from $rx_words -to [get_clocks clk]
set_false_path -hold -from $rx_words -to [get_clocks clk]

# Transmit words, held by the core from the handover to the next one
set tx_words [get_cells -hierarchical {*transmit_mic* *transmit_dac*}]
set_max_delay 9.7 -ignore_clock_latency -from $tx_words -to [get_clocks bclk]
set_false_path -hold -from $tx_words -to [get_clocks bclk]

# SPI register requests, held until the next transfer
set spi_requests [get_cells -hierarchical {*request_write_q* *request_addr_q* *request_data_q*}]
set_max_delay 9.7 -ignore_clock_latency -from $spi_requests -to [get_clocks clk]
set_false_path -hold -from $spi_requests -to [get_clocks clk]

# SPI read data, held from the reply toggle to the next request
set spi_replies [get_cells -hierarchical *reply_q*]
set_max_delay 9.7 -ignore_clock_latency -from $spi_replies -to [get_clocks sclk]
set_false_path -hold -from $spi_replies -to [get_clocks sclk]

# The chip reset and the transfer hold reach the SPI shifter's clears from
# the core clock domain, and are released while spi_cs_n still holds it.
set sclk_clears [all_registers -clock sclk -async_pins]
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks clk] -to $sclk_clears
set_false_path -hold -from [get_clocks clk] -to $sclk_clears

# Scan chains: the TDM and SPI domains each head one chain, which then enters
# the core clock domain at one flip-flop. scan_en is 0 in functional mode, so
# these two links carry nothing, and they are bounded like the crossings
# above. Before the chains are stitched the netlist has no scan data pins.
set core_scan_data [get_pins -quiet -of_objects [all_registers -clock clk] -filter "lib_pin_name == SCD"]
if {[llength $core_scan_data]} {
  set_max_delay 9.7 -ignore_clock_latency -from [get_clocks {bclk sclk}] -to $core_scan_data
  set_false_path -hold -from [get_clocks {bclk sclk}] -to $core_scan_data
}
