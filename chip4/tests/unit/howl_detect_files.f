// ---------------------------------------------------------------------------
// howl_detect_files.f : sources of the detector unit testbench
// ---------------------------------------------------------------------------
chip4/rtl/pipelined_multiplier.sv
chip4/release_2_1/rtl/howl_detect.sv
chip4/tests/unit/howl_detect_tb.sv
