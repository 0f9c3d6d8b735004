// ---------------------------------------------------------------------------
// howl_detect.sv : dominant-tone tracker, residual level, notch 3 control
// ---------------------------------------------------------------------------

module howl_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [23:0] x_new,            // held from start to done
  input  logic        [95:0] errors,           // e(l) at [24l+:24], held
  input  logic               howl_en,
  input  logic        [23:0] howl_on,
  input  logic        [23:0] howl_off,
  input  logic        [7:0]  howl_step,
  input  logic        [15:0] anf_rho,
  input  logic               notch3_en_reg,
  input  logic signed [17:0] notch3_c_reg,
  output logic               notch3_en,        // effective notch 3 settings
  output logic signed [17:0] notch3_c,
  output logic               engage_event,
  output logic               release_event,
  output logic               engaged,
  output logic signed [17:0] frozen_c,
  output logic signed [17:0] anf_coef,
  output logic               done
);

  // Issue slots. Every product takes two passes through the 18 x 18
  // multiplier, the low 17 bits of its second factor first.
  localparam logic [3:0] SLOT_B2_LOW    = 4'd0;    // rho * -rho, gives -b2
  localparam logic [3:0] SLOT_B2_HIGH   = 4'd1;
  localparam logic [3:0] SLOT_B1_LOW    = 4'd2;    // a * -rho, gives -b1
  localparam logic [3:0] SLOT_B1_HIGH   = 4'd3;
  localparam logic [3:0] SLOT_FEED_LOW  = 4'd4;    // a * q1
  localparam logic [3:0] SLOT_FEED_HIGH = 4'd5;
  localparam logic [3:0] SLOT_Q2_LOW    = 4'd6;    // -b2 * q2, starts the q0 sum
  localparam logic [3:0] SLOT_Q2_HIGH   = 4'd7;
  localparam logic [3:0] SLOT_Q1_HIGH   = 4'd9;    // -b1 * q1, from slot 8

  // level steps, in the same slots
  localparam logic [3:0] SLOT_DECAY     = 4'd4;
  localparam logic [3:0] SLOT_LEVEL     = 4'd5;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // issue
  logic               busy;
  logic               issuing;
  logic        [3:0]  slot;
  logic               enable_frame;
  logic        [15:0] radius;
  logic signed [33:0] minus_radius;
  logic signed [17:0] next_a;
  logic signed [33:0] next_factor;
  logic signed [17:0] next_b;

  // multiplier pipeline
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic               operand_valid;
  logic        [3:0]  operand_slot;
  logic               partial_valid;
  logic        [3:0]  partial_slot;
  logic               product_valid;
  logic        [3:0]  product_slot;
  logic signed [35:0] product;

  // sums
  logic signed [53:0] accumulator;
  logic signed [53:0] accumulator_base;
  logic signed [53:0] accumulator_term;
  logic signed [53:0] accumulator_next;
  logic signed [17:0] minus_b1;
  logic signed [17:0] minus_b2;
  logic signed [35:0] feed_term;

  // adaptive notch
  logic               q0_valid;
  logic signed [33:0] q0_next;
  logic signed [33:0] q0;
  logic signed [36:0] notch_output;
  logic               output_valid;
  logic               update_valid;
  logic               output_negative;
  logic               output_zero;
  logic signed [33:0] q1;
  logic signed [33:0] q2;
  logic               step_down;
  logic               step_up;
  logic signed [18:0] coefficient_moved;
  logic signed [17:0] coefficient_next;

  // residual level
  logic signed [23:0] error_sample;
  logic        [23:0] error_magnitude;
  logic        [23:0] residual;
  logic        [23:0] level;
  logic        [23:0] level_decay;
  logic        [23:0] level_next;

  // ==========================================================================
  // Issue sequence
  // ==========================================================================

  // The enable and the radius are taken at start, so a register write in
  // the middle of a frame cannot mix two settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      issuing      <= 1'b0;
      slot         <= 4'd0;
      enable_frame <= 1'b0;
      radius       <= 16'd0;
    end else if (clear) begin
      busy         <= 1'b0;
      issuing      <= 1'b0;
      slot         <= 4'd0;
      enable_frame <= 1'b0;
      radius       <= 16'd0;
    end else if (start && !busy) begin
      busy         <= 1'b1;
      issuing      <= 1'b1;
      slot         <= 4'd0;
      enable_frame <= howl_en;
      radius       <= anf_rho;
    end else begin
      if (issuing && slot == SLOT_Q1_HIGH) begin
        slot    <= 4'd0;
        issuing <= 1'b0;
      end else if (issuing) begin
        slot <= slot + 4'd1;
      end
      if (update_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_comb begin
    minus_radius = -$signed({18'd0, radius});
    case (slot)
      SLOT_B2_LOW, SLOT_B2_HIGH: begin
        next_a      = $signed({2'b00, radius});
        next_factor = minus_radius;
      end
      SLOT_B1_LOW, SLOT_B1_HIGH: begin
        next_a      = anf_coef;
        next_factor = minus_radius;
      end
      SLOT_FEED_LOW, SLOT_FEED_HIGH: begin
        next_a      = anf_coef;
        next_factor = q1;
      end
      SLOT_Q2_LOW, SLOT_Q2_HIGH: begin
        next_a      = minus_b2;
        next_factor = q2;
      end
      default: begin
        next_a      = minus_b1;
        next_factor = q1;
      end
    endcase

    // the low pass takes bits 16:0 as unsigned, the high pass bits 33:17
    if (slot[0]) begin
      next_b = $signed(next_factor[33:17]);
    end else begin
      next_b = $signed({1'b0, next_factor[16:0]});
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (issuing) begin
      operand_a <= next_a;
      operand_b <= next_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (clear) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issuing;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= slot;
    partial_slot <= operand_slot;
    product_slot <= partial_slot;
  end

  pipelined_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // ==========================================================================
  // Sums
  // ==========================================================================

  // A low pass starts a sum, except for -b1 q1, which joins the q0 sum. The
  // starting values hold the rounding: 2^15 - 1 with a negated product gives
  // -rsh(x, 16), and q0 starts from x_new << 16 plus 2^15 - 1 so that
  // q0 = x_new - rsh(b1 q1 + b2 q2, 16). At 54 bits the accumulator holds
  // x_new << 16 and two full 52-bit products without wrapping.
  always_comb begin
    case (product_slot)
      SLOT_B2_LOW, SLOT_B1_LOW: begin
        accumulator_base = 54'sd32767;
      end
      SLOT_FEED_LOW: begin
        accumulator_base = 54'sd32768;
      end
      SLOT_Q2_LOW: begin
        accumulator_base = $signed({x_new, 16'h7fff});
      end
      default: begin
        accumulator_base = accumulator;
      end
    endcase
    if (product_slot[0]) begin
      accumulator_term = $signed({product, 17'd0});
    end else begin
      accumulator_term = product;
    end
    accumulator_next = accumulator_base + accumulator_term;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= accumulator_next;
    end
    if (product_valid && product_slot == SLOT_B2_HIGH) begin
      minus_b2 <= accumulator_next[33:16];
    end
    if (product_valid && product_slot == SLOT_B1_HIGH) begin
      minus_b1 <= accumulator_next[33:16];
    end
    if (product_valid && product_slot == SLOT_FEED_HIGH) begin
      feed_term <= accumulator_next[51:16];
    end
  end

  // ==========================================================================
  // Adaptive notch
  // ==========================================================================

  // q0, q1 and q2 carry 10 guard bits above the sample, because the gain of
  // the all-pole half reaches about 45 dB near its pole at the reset radius.
  // They saturate only at 34 bits, so a loud tone keeps the recursion linear.
  always_comb begin
    if (!accumulator[53] && accumulator[52:49] != 4'b0000) begin
      q0_next = 34'sh1_ffff_ffff;
    end else if (accumulator[53] && accumulator[52:49] != 4'b1111) begin
      q0_next = 34'sh2_0000_0000;
    end else begin
      q0_next = accumulator[49:16];
    end
    notch_output = q0 + feed_term + q2;
  end

  // The sign of o is all that the update uses. The sum is kept at its full
  // width, so its sign and zero are those of sat24(o).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q0_valid        <= 1'b0;
      output_valid    <= 1'b0;
      update_valid    <= 1'b0;
      q0              <= 34'sd0;
      output_negative <= 1'b0;
      output_zero     <= 1'b0;
    end else if (clear) begin
      q0_valid        <= 1'b0;
      output_valid    <= 1'b0;
      update_valid    <= 1'b0;
      q0              <= 34'sd0;
      output_negative <= 1'b0;
      output_zero     <= 1'b0;
    end else begin
      q0_valid     <= product_valid && product_slot == SLOT_Q1_HIGH;
      output_valid <= q0_valid;
      update_valid <= output_valid;
      if (q0_valid) begin
        q0 <= q0_next;
      end
      if (output_valid) begin
        output_negative <= notch_output[36];
        output_zero     <= (notch_output == 37'sd0);
      end
    end
  end

  // sign-sign step, a - step sgn(o) sgn(q1)
  always_comb begin
    step_down = !output_zero && q1 != 34'sd0 && (output_negative == q1[33]);
    step_up   = !output_zero && q1 != 34'sd0 && (output_negative != q1[33]);
    if (step_down) begin
      coefficient_moved = anf_coef - $signed({11'd0, howl_step});
    end else if (step_up) begin
      coefficient_moved = anf_coef + $signed({11'd0, howl_step});
    end else begin
      coefficient_moved = anf_coef;
    end
    if (coefficient_moved > 19'sd131071) begin
      coefficient_next = 18'sh1_ffff;
    end else if (coefficient_moved < -19'sd131072) begin
      coefficient_next = 18'sh2_0000;
    end else begin
      coefficient_next = coefficient_moved[17:0];
    end
  end

  // ==========================================================================
  // Residual level
  // ==========================================================================

  // Slots 0 to 3 scan the four errors for the largest magnitude.
  always_comb begin
    error_sample    = errors[24*slot[1:0] +: 24];
    error_magnitude = error_sample[23] ? -error_sample : error_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual    <= 24'd0;
      level_decay <= 24'd0;
      level_next  <= 24'd0;
    end else if (clear) begin
      residual    <= 24'd0;
      level_decay <= 24'd0;
      level_next  <= 24'd0;
    end else begin
      if (start && !busy) begin
        residual <= 24'd0;
      end else if (issuing && slot < 4'd4 && error_magnitude > residual) begin
        residual <= error_magnitude;
      end
      if (issuing && slot == SLOT_DECAY) begin
        level_decay <= level - (level >> 7);
      end
      if (issuing && slot == SLOT_LEVEL) begin
        level_next <= (residual > level_decay) ? residual : level_decay;
      end
    end
  end

  // ==========================================================================
  // Frame update
  // ==========================================================================

  // The coefficient moves only while the detector is enabled and not
  // engaged, and an engage freezes the moved value. A disabled detector
  // still shifts q1 and q2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anf_coef      <= 18'sd0;
      q1            <= 34'sd0;
      q2            <= 34'sd0;
      level         <= 24'd0;
      engaged       <= 1'b0;
      frozen_c      <= 18'sd0;
      engage_event  <= 1'b0;
      release_event <= 1'b0;
      done          <= 1'b0;
    end else if (clear) begin
      anf_coef      <= 18'sd0;
      q1            <= 34'sd0;
      q2            <= 34'sd0;
      level         <= 24'd0;
      engaged       <= 1'b0;
      frozen_c      <= 18'sd0;
      engage_event  <= 1'b0;
      release_event <= 1'b0;
      done          <= 1'b0;
    end else begin
      engage_event  <= 1'b0;
      release_event <= 1'b0;
      done          <= update_valid;
      if (update_valid) begin
        q1 <= q0;
        q2 <= q1;
        if (!enable_frame) begin
          engaged <= 1'b0;
        end else begin
          level <= level_next;
          if (!engaged) begin
            anf_coef <= coefficient_next;
          end
          if (!engaged && level_next > howl_on) begin
            engaged      <= 1'b1;
            frozen_c     <= coefficient_next;
            engage_event <= 1'b1;
          end
          if (engaged && level_next < howl_off) begin
            engaged       <= 1'b0;
            release_event <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Notch 3 settings
  // ==========================================================================

  always_comb begin
    notch3_en = howl_en ? engaged : notch3_en_reg;
    notch3_c  = howl_en ? frozen_c : notch3_c_reg;
  end

endmodule
