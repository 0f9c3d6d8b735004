// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,         // destination clock
  input  logic rst_n,       // asynchronous assertion, active low
  input  logic clear,       // local reset request from the same domain
  input  logic test_mode,   // bypass
  output logic reset_n      // synchronized release, active low
);

  logic chain_rst_n;
  logic stage1_q;
  logic stage2_q;

  // The local request is a scan flip-flop, so it is blocked in test mode to
  // keep the chain under control of the reset pad alone.
  assign chain_rst_n = rst_n & (test_mode | ~clear);

  always_ff @(posedge clk or negedge chain_rst_n) begin
    if (!chain_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // kit multiplexer, so that the bypass is one cell and cannot pulse
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
