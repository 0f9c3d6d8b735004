// ---------------------------------------------------------------------------
// notch_bank_files.f : sources of the notch bank unit testbench
// ---------------------------------------------------------------------------
chip4/rtl/pipelined_multiplier.sv
chip4/rtl/notch_bank.sv
chip4/tests/unit/notch_bank_tb.sv
