// ---------------------------------------------------------------------------
// notch_bank_files.f : sources of the notch bank unit testbench
// ---------------------------------------------------------------------------
rtl/pipelined_multiplier.sv
rtl/notch_bank.sv
tests/unit/notch_bank_tb.sv
