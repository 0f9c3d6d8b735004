// ---------------------------------------------------------------------------
// pipelined_multiplier.sv : two-stage signed multiplier
// ---------------------------------------------------------------------------

module pipelined_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 24
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH  = A_WIDTH / 2;
  localparam int HIGH_WIDTH = A_WIDTH - LOW_WIDTH;

  logic signed [HIGH_WIDTH-1:0]         a_high;
  logic signed [LOW_WIDTH:0]            a_low;
  logic signed [HIGH_WIDTH+B_WIDTH-1:0] partial_high;
  logic signed [LOW_WIDTH+B_WIDTH:0]    partial_low;
  logic signed [A_WIDTH+B_WIDTH-1:0]    shifted_high;

  // ==========================================================================
  // Stage 1 : two half-width products
  // ==========================================================================

  // The low half of a is taken as unsigned, so the two products add up to
  // the full one after the high half is shifted.
  always_comb begin
    a_high = a[A_WIDTH-1:LOW_WIDTH];
    a_low  = {1'b0, a[LOW_WIDTH-1:0]};
  end

  always_ff @(posedge clk) begin
    partial_high <= a_high * b;
    partial_low  <= a_low * b;
  end

  // ==========================================================================
  // Stage 2 : sum
  // ==========================================================================

  always_comb begin
    shifted_high = {partial_high, {LOW_WIDTH{1'b0}}};
  end

  always_ff @(posedge clk) begin
    product <= shifted_high + partial_low;
  end

endmodule
