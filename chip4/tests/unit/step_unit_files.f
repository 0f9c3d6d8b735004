// ---------------------------------------------------------------------------
// step_unit_files.f : sources of the step unit testbench
// ---------------------------------------------------------------------------
chip4/rtl/step_unit.sv
chip4/tests/unit/step_unit_tb.sv
