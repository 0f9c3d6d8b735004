// ---------------------------------------------------------------------------
// shifter_files.f : sources of the shifter unit testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/sram_delay.sv
rtl/sine_rom.sv
rtl/pipelined_multiplier.sv
rtl/shifter.sv
tests/unit/shifter_tb.sv
