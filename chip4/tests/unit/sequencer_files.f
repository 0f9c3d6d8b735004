// ---------------------------------------------------------------------------
// sequencer_files.f : sources of the frame schedule testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
chip4/rtl/sram_history.sv
chip4/rtl/sram_delay.sv
chip4/rtl/sram_coef.sv
chip4/rtl/pipelined_multiplier.sv
chip4/rtl/sine_rom.sv
chip4/rtl/notch_bank.sv
chip4/rtl/shifter.sv
chip4/rtl/howl_detect.sv
chip4/rtl/lane.sv
chip4/rtl/history.sv
chip4/rtl/step_unit.sv
chip4/rtl/sequencer.sv
chip4/tests/unit/sequencer_tb.sv
