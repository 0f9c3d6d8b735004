// ---------------------------------------------------------------------------
// lane_files.f : sources of the lane unit testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
rtl/sram_coef.sv
rtl/lane.sv
tests/unit/lane_tb.sv
