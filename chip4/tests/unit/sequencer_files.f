// ---------------------------------------------------------------------------
// sequencer_files.f : sources of the frame schedule testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
rtl/sram_history.sv
rtl/sram_delay.sv
rtl/sram_coef.sv
rtl/pipelined_multiplier.sv
rtl/sine_rom.sv
rtl/notch_bank.sv
rtl/shifter.sv
rtl/howl_detect.sv
rtl/lane.sv
rtl/history.sv
rtl/step_unit.sv
rtl/sequencer.sv
tests/unit/sequencer_tb.sv
