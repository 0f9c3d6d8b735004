// ---------------------------------------------------------------------------
// tdm_if_files.f : sources of the TDM interface unit testbench
// ---------------------------------------------------------------------------
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/sync2.sv
rtl/reset_sync.sv
rtl/tdm_if.sv
tests/unit/tdm_if_tb.sv
