// ---------------------------------------------------------------------------
// lane_files.f : sources of the lane unit testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
chip4/rtl/sram_coef.sv
chip4/rtl/lane.sv
chip4/tests/unit/lane_tb.sv
