// ---------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with scan enable
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,         // free-running clock
  input  logic enable,      // functional enable, from the rising-edge domain
  input  logic scan_en,     // forces the clock on during scan shift
  output logic gated_clk    // gated clock
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
