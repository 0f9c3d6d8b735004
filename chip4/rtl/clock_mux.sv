// ---------------------------------------------------------------------------
// clock_mux.sv : test clock multiplexer
// ---------------------------------------------------------------------------

module clock_mux (
  input  logic func_clk,    // functional clock from its pad
  input  logic test_clk,    // core clock, used in test mode
  input  logic test_mode,   // static select
  output logic clk_out      // selected clock
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
