// ---------------------------------------------------------------------------
// tdm_if_files.f : sources of the TDM interface unit testbench
// ---------------------------------------------------------------------------
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
chip4/rtl/sync2.sv
chip4/rtl/reset_sync.sv
chip4/rtl/tdm_if.sv
chip4/tests/unit/tdm_if_tb.sv
