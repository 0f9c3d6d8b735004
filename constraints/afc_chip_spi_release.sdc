# ---------------------------------------------------------------------------
# afc_chip_spi_release.sdc : spi_cs_n release against sclk, board timing only
# ---------------------------------------------------------------------------

# ===========================================================================
# SPI shifter clear (sclk)
# ===========================================================================
# The fall of spi_cs_n releases the SPI shifter's clear half a period of
# spi_sclk before its first rising edge, so the release is timed here as
# recovery and removal against sclk, with the board delay of spi_mosi. The
# functional constraints cannot carry this, because on sclk the board's
# 35 ns would count into the 9.7 ns bound of the spi_cs_n synchronizer.
# This file is read after them, by the board timing and by the layout's
# repair in the functional mode.
unset_path_exceptions -from [get_ports spi_cs_n]
unset_path_exceptions -hold -from [get_ports spi_cs_n]

set sclk_board [list -clock sclk]
set_input_delay {*}$sclk_board -clock_fall -max 35.0 [get_ports spi_cs_n]
set_input_delay {*}$sclk_board -clock_fall -min  0.0 [get_ports spi_cs_n]

# The synchronizer path keeps its bound in the functional constraints.
set_false_path -from [get_ports spi_cs_n] -to [get_pins -hierarchical *u_cs_sync.stage1_q*/D]
