// ---------------------------------------------------------------------------
// history_files.f : sources of the history unit testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
chip4/rtl/sram_history.sv
chip4/rtl/history.sv
chip4/tests/unit/history_tb.sv
