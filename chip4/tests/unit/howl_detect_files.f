// ---------------------------------------------------------------------------
// howl_detect_files.f : sources of the detector unit testbench
// ---------------------------------------------------------------------------
rtl/pipelined_multiplier.sv
rtl/howl_detect.sv
tests/unit/howl_detect_tb.sv
