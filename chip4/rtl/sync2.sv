// ---------------------------------------------------------------------------
// sync2.sv : two-flop synchronizer for a toggle or level
// ---------------------------------------------------------------------------

module sync2 (
  input  logic clk,     // destination clock
  input  logic rst_n,   // chip reset of the destination domain
  input  logic d,       // signal from the source domain
  output logic q        // synchronized signal
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
