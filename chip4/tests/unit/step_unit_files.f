// ---------------------------------------------------------------------------
// step_unit_files.f : sources of the step unit testbench
// ---------------------------------------------------------------------------
rtl/step_unit.sv
tests/unit/step_unit_tb.sv
