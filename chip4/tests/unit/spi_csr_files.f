// ---------------------------------------------------------------------------
// spi_csr_files.f : sources of the SPI port and register unit testbench
// ---------------------------------------------------------------------------
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
chip4/rtl/sync2.sv
chip4/rtl/reset_sync.sv
chip4/rtl/spi_if.sv
chip4/rtl/tie_cell.sv
chip4/rtl/csr.sv
chip4/tests/unit/spi_csr_tb.sv
