// ---------------------------------------------------------------------------
// unit_gates_files.f : sources of the unit clock gate testbench
// ---------------------------------------------------------------------------
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
chip4/rtl/sync2.sv
chip4/rtl/reset_sync.sv
chip4/rtl/clock_gate.sv
chip4/rtl/clock_mux.sv
chip4/rtl/tie_cell.sv
chip4/rtl/pad_in.sv
chip4/rtl/pad_out.sv
chip4/rtl/pad_supply.sv
chip4/rtl/sram_coef.sv
chip4/rtl/sram_history.sv
chip4/rtl/sram_delay.sv
chip4/rtl/pipelined_multiplier.sv
chip4/rtl/sine_rom.sv
chip4/rtl/tdm_if.sv
chip4/rtl/spi_if.sv
chip4/rtl/csr.sv
chip4/rtl/sequencer.sv
chip4/rtl/history.sv
chip4/release_2_1/rtl/step_unit.sv
chip4/rtl/lane.sv
chip4/release_2_1/rtl/notch_bank.sv
chip4/release_2_1/rtl/shifter.sv
chip4/release_2_1/rtl/howl_detect.sv
chip4/release_2_1/rtl/afc_core.sv
chip4/rtl/afc_chip.sv
chip4/tests/unit/unit_gates_tb.sv
