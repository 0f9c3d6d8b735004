// ---------------------------------------------------------------------------
// notch_bank.sv : four notch biquads on one multiplier
// ---------------------------------------------------------------------------

module notch_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [23:0] feed,
  input  logic        [3:0]  notch_en,
  input  logic        [71:0] notch_c,      // notch n at [18n+:18]
  input  logic        [63:0] notch_rho,    // notch n at [16n+:16]
  output logic               done,
  output logic               active,       // clock needed next cycle
  output logic signed [23:0] result
);

  // product kinds
  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_A2    = 3'd1;    // rho * -rho, gives -a2
  localparam logic [2:0] KIND_A1    = 3'd2;    // c * -rho, gives -a1
  localparam logic [2:0] KIND_FIRST = 3'd3;    // c * v1, starts the sum
  localparam logic [2:0] KIND_ADD   = 3'd4;    // -a2 * u2
  localparam logic [2:0] KIND_LAST  = 3'd5;    // -a1 * u1, ends the sum

  // issue slots of one notch
  localparam logic [2:0] SLOT_A2    = 3'd0;
  localparam logic [2:0] SLOT_A1    = 3'd1;
  localparam logic [2:0] SLOT_FIRST = 3'd2;
  localparam logic [2:0] SLOT_ADD   = 3'd4;
  localparam logic [2:0] SLOT_LAST  = 3'd5;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // issue
  logic               busy;
  logic               issuing;
  logic        [1:0]  issue_notch;
  logic        [2:0]  issue_slot;
  logic        [3:0]  enable_frame;
  logic signed [17:0] notch3_c_frame;
  logic        [2:0]  issue_kind;
  logic               load_a;
  logic               load_b;
  logic signed [17:0] next_a;
  logic signed [23:0] next_b;
  logic        [15:0] issue_rho;
  logic signed [17:0] issue_c;

  // multiplier pipeline
  logic signed [17:0] operand_a;
  logic signed [23:0] operand_b;
  logic        [2:0]  operand_kind;
  logic        [1:0]  operand_notch;
  logic        [2:0]  partial_kind;
  logic        [1:0]  partial_notch;
  logic        [2:0]  product_kind;
  logic        [1:0]  product_notch;
  logic signed [41:0] product;

  // feedback coefficients, negated
  logic signed [41:0] coefficient_sum;
  logic signed [17:0] minus_a1;
  logic signed [17:0] minus_a2;

  // biquad sum
  logic signed [44:0] accumulator;
  logic signed [44:0] accumulator_base;
  logic               chain_valid;
  logic        [1:0]  chain_notch;

  // notch chain
  logic signed [23:0] stage_input;
  logic signed [29:0] notch_sum;
  logic signed [23:0] notch_output;
  logic signed [23:0] stage_output;

  // state of each notch
  logic signed [23:0] v1 [4];
  logic signed [23:0] v2 [4];
  logic signed [23:0] u1 [4];
  logic signed [23:0] u2 [4];

  // ==========================================================================
  // Issue sequence
  // ==========================================================================

  // Notch 3's enable and coefficient both follow HOWL_EN, so both are taken
  // at start. A write of HOWL_EN during the frame then cannot pair the
  // enable of one setting with the coefficient of the other.
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      notch3_c_frame <= notch_c[71:54];
    end
  end

  // Each notch takes six issue slots: -a2, -a1, c v1, an idle slot, then
  // -a2 u2 and -a1 u1 once the rounded coefficients are back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      issuing      <= 1'b0;
      issue_notch  <= 2'd0;
      issue_slot   <= 3'd0;
      enable_frame <= 4'd0;
    end else if (clear) begin
      busy         <= 1'b0;
      issuing      <= 1'b0;
      issue_notch  <= 2'd0;
      issue_slot   <= 3'd0;
      enable_frame <= 4'd0;
    end else if (start && !busy) begin
      busy         <= 1'b1;
      issuing      <= 1'b1;
      issue_notch  <= 2'd0;
      issue_slot   <= 3'd0;
      enable_frame <= notch_en;
    end else begin
      if (issuing) begin
        if (issue_slot == SLOT_LAST) begin
          issue_slot  <= 3'd0;
          issue_notch <= issue_notch + 2'd1;
          issuing     <= (issue_notch != 2'd3);
        end else begin
          issue_slot <= issue_slot + 3'd1;
        end
      end
      if (chain_valid && chain_notch == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // Each register value is read once per notch. The -rho operand stays in
  // operand_b for the a1 product and c stays in operand_a for c v1, so a
  // register write between the reads cannot mix two settings.
  always_comb begin
    issue_rho  = notch_rho[16*issue_notch +: 16];
    issue_c    = (issue_notch == 2'd3) ? notch3_c_frame : notch_c[18*issue_notch +: 18];
    issue_kind = KIND_NONE;
    load_a     = 1'b0;
    load_b     = 1'b0;
    next_a     = 18'sd0;
    next_b     = 24'sd0;
    if (issuing) begin
      case (issue_slot)
        SLOT_A2: begin
          issue_kind = KIND_A2;
          load_a     = 1'b1;
          load_b     = 1'b1;
          next_a     = $signed({2'b00, issue_rho});
          next_b     = -$signed({8'd0, issue_rho});
        end
        SLOT_A1: begin
          issue_kind = KIND_A1;
          load_a     = 1'b1;
          next_a     = issue_c;
        end
        SLOT_FIRST: begin
          issue_kind = KIND_FIRST;
          load_b     = 1'b1;
          next_b     = v1[issue_notch];
        end
        SLOT_ADD: begin
          issue_kind = KIND_ADD;
          load_a     = 1'b1;
          load_b     = 1'b1;
          next_a     = minus_a2;
          next_b     = u2[issue_notch];
        end
        SLOT_LAST: begin
          issue_kind = KIND_LAST;
          load_a     = 1'b1;
          load_b     = 1'b1;
          next_a     = minus_a1;
          next_b     = u1[issue_notch];
        end
        default: begin
          issue_kind = KIND_NONE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_a) begin
      operand_a <= next_a;
    end
    if (load_b) begin
      operand_b <= next_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_kind <= KIND_NONE;
      partial_kind <= KIND_NONE;
      product_kind <= KIND_NONE;
    end else if (clear) begin
      operand_kind <= KIND_NONE;
      partial_kind <= KIND_NONE;
      product_kind <= KIND_NONE;
    end else begin
      operand_kind <= issue_kind;
      partial_kind <= operand_kind;
      product_kind <= partial_kind;
    end
  end

  always_ff @(posedge clk) begin
    operand_notch <= issue_notch;
    partial_notch <= operand_notch;
    product_notch <= partial_notch;
  end

  pipelined_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (24)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // ==========================================================================
  // Feedback coefficients
  // ==========================================================================

  // The product already carries the minus sign, and adding 2^15 - 1 before
  // the shift gives -rsh(x, 16) exactly.
  always_comb begin
    coefficient_sum = product + 42'sd32767;
  end

  always_ff @(posedge clk) begin
    if (product_kind == KIND_A2) begin
      minus_a2 <= coefficient_sum[33:16];
    end
    if (product_kind == KIND_A1) begin
      minus_a1 <= coefficient_sum[33:16];
    end
  end

  // ==========================================================================
  // Biquad sum
  // ==========================================================================

  // The sum starts from v2 << 16 plus the rounding half. The input term
  // v << 16 is added after the shift, where it is exact.
  always_comb begin
    if (product_kind == KIND_FIRST) begin
      accumulator_base = $signed({v2[product_notch], 16'h8000});
    end else begin
      accumulator_base = accumulator;
    end
  end

  always_ff @(posedge clk) begin
    if (product_kind == KIND_FIRST || product_kind == KIND_ADD || product_kind == KIND_LAST) begin
      accumulator <= accumulator_base + product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (clear) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= (product_kind == KIND_LAST);
    end
  end

  always_ff @(posedge clk) begin
    chain_notch <= product_notch;
  end

  // ==========================================================================
  // Notch chain
  // ==========================================================================

  always_comb begin
    notch_sum = $signed(accumulator[44:16]) + stage_input;
    if (!notch_sum[29] && notch_sum[28:23] != 6'b000000) begin
      notch_output = 24'sh7f_ffff;
    end else if (notch_sum[29] && notch_sum[28:23] != 6'b111111) begin
      notch_output = 24'sh80_0000;
    end else begin
      notch_output = notch_sum[23:0];
    end
    if (enable_frame[chain_notch]) begin
      stage_output = notch_output;
    end else begin
      stage_output = stage_input;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_input <= 24'sd0;
      result      <= 24'sd0;
      done        <= 1'b0;
    end else if (clear) begin
      stage_input <= 24'sd0;
      result      <= 24'sd0;
      done        <= 1'b0;
    end else begin
      if (start && !busy) begin
        stage_input <= feed;
      end else if (chain_valid) begin
        stage_input <= stage_output;
      end
      if (chain_valid && chain_notch == 2'd3) begin
        result <= stage_output;
      end
      done <= chain_valid && chain_notch == 2'd3;
    end
  end

  // A notch that is not enabled passes its input and keeps its state at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        v1[n] <= 24'sd0;
        v2[n] <= 24'sd0;
        u1[n] <= 24'sd0;
        u2[n] <= 24'sd0;
      end
    end else if (clear) begin
      for (int n = 0; n < 4; n++) begin
        v1[n] <= 24'sd0;
        v2[n] <= 24'sd0;
        u1[n] <= 24'sd0;
        u2[n] <= 24'sd0;
      end
    end else if (chain_valid) begin
      if (enable_frame[chain_notch]) begin
        v1[chain_notch] <= stage_input;
        v2[chain_notch] <= v1[chain_notch];
        u1[chain_notch] <= notch_output;
        u2[chain_notch] <= u1[chain_notch];
      end else begin
        v1[chain_notch] <= 24'sd0;
        v2[chain_notch] <= 24'sd0;
        u1[chain_notch] <= 24'sd0;
        u2[chain_notch] <= 24'sd0;
      end
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  // The done pulse still has to be cleared after busy falls.
  assign active = busy | done;

endmodule
