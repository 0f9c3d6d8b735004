// ---------------------------------------------------------------------------
// spi_csr_files.f : sources of the SPI port and register unit testbench
// ---------------------------------------------------------------------------
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/sync2.sv
rtl/reset_sync.sv
rtl/spi_if.sv
rtl/csr.sv
tests/unit/spi_csr_tb.sv
