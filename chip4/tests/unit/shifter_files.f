// ---------------------------------------------------------------------------
// shifter_files.f : sources of the shifter unit testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
chip4/rtl/sram_delay.sv
chip4/rtl/sine_rom.sv
chip4/rtl/pipelined_multiplier.sv
chip4/rtl/shifter.sv
chip4/tests/unit/shifter_tb.sv
