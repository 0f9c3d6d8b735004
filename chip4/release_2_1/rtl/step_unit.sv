// ---------------------------------------------------------------------------
// step_unit.sv : partition powers, reciprocals and step factors
// ---------------------------------------------------------------------------

module step_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   start,           // errors valid
  input  logic        [4:0]      sweep_phase,     // s mod 32
  input  logic                   powers_valid,    // s >= 2
  input  logic        [95:0]     errors,          // e(m) at [24m+:24]
  input  logic        [63:0]     mu,              // mu(m) at [16m+:16]
  input  logic        [31:0]     delta,
  input  logic signed [23:0]     x_new,
  input  logic                   read_valid,      // sweep read stage
  input  logic        [10:0]     read_tap,
  input  logic signed [23:0]     sample_upd,      // broadcast, four cycles after the read stage
  output logic                   ready,           // step factors of the first partition ready
  output logic                   busy,
  output logic                   active,          // clock needed next cycle
  output logic        [LANES*24-1:0] step         // g of lane l at [24l+:24]
);

  localparam bit TWO_MODELS = (LANES == 2);
  localparam int PARTS      = TWO_MODELS ? 8 : 16;
  localparam int PART_BITS  = TWO_MODELS ? 3 : 4;
  localparam int LANE_BITS  = TWO_MODELS ? 1 : 2;
  localparam int SLOT_SKIP  = 16 - PARTS;

  localparam logic [2:0] DIV_IDLE      = 3'd0;
  localparam logic [2:0] DIV_PAIR      = 3'd1;
  localparam logic [2:0] DIV_SUM       = 3'd2;
  localparam logic [2:0] DIV_NORMALIZE = 3'd3;
  localparam logic [2:0] DIV_DIVIDE    = 3'd4;
  localparam logic [2:0] DIV_WRITE     = 3'd5;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // frame
  logic                power_frame;
  logic                divider_frame;
  logic                table_in_use;
  logic                compare_now;
  logic                hold;
  logic        [38:0]  hold_limit;
  logic                frame_done;

  // partition-0 hold sums
  logic        [39:0]  energy_use;
  logic        [39:0]  energy_pending;
  logic        [40:0]  energy_use_sum;
  logic        [40:0]  energy_pending_sum;
  logic                energy_done;

  // stream, read stage plus one to four
  logic        [3:0]       stream_valid;
  logic        [3:0][10:0] stream_tap;
  logic                    slot_start;
  logic        [3:0]       slot_now;

  // squarer and power sums
  logic                power_take;
  logic                energy_now;
  logic signed [15:0]  square_input;
  logic                square_power;
  logic                square_energy;
  logic                square_first;
  logic                square_last;
  logic        [30:0]  square;
  logic signed [31:0]  square_full;
  logic                sum_power;
  logic                sum_energy;
  logic                sum_first;
  logic                sum_last;
  logic        [37:0]  power_sum;
  logic                power_push;

  // power set of the last power sweep
  logic        [37:0]  power_store [PARTS];
  logic        [37:0]  power_head;
  logic        [37:0]  power_previous;
  logic        [37:0]  power_zero;
  logic                power_shift;

  // reciprocals
  logic        [15:0]  mantissa_table [PARTS];
  logic        [5:0]   exponent_table [PARTS];
  logic        [15:0]  mantissa_zero;
  logic        [5:0]   exponent_zero;
  logic                zero_pending;
  logic                zero_ready;

  // divider
  logic        [2:0]   div_state;
  logic                div_zero;
  logic        [4:0]   div_partition;
  logic                div_allowed;
  logic        [31:0]  divider_delta;
  logic        [38:0]  pair_sum;
  logic        [39:0]  normalizer;
  logic        [39:0]  norm_value;
  logic        [5:0]   norm_count;
  logic        [15:0]  divisor;
  logic        [15:0]  remainder;
  logic        [17:0]  trial;
  logic        [16:0]  quotient;
  logic        [4:0]   div_count;
  logic        [15:0]  mantissa_new;
  logic        [5:0]   exponent_new;

  // step factor batches
  logic                g_request;
  logic        [3:0]   g_request_slot;
  logic                g_active;
  logic                g_first;
  logic                g_model;
  logic        [2:0]   g_issued;
  logic        [4:0]   g_started;
  logic                g_start;
  logic        [PART_BITS-1:0] g_part;
  logic        [15:0]  mantissa_operand;
  logic        [5:0]   exponent_operand;
  logic                zero_operand;
  logic        [1:0]   g_microphone;
  logic        [23:0]  g_next [LANES];

  // mu * e per microphone
  logic                mue_pending;
  logic                mue_done;
  logic        [1:0]   mue_index;
  logic signed [39:0]  mu_error [4];

  // shift-add multiplier
  logic                mult_free;
  logic                load_mue;
  logic                load_g;
  logic                mult_running;
  logic                mult_product;
  logic        [3:0]   mult_count;
  logic                mult_kind_g;
  logic        [1:0]   mult_index;
  logic signed [39:0]  mult_operand;
  logic signed [40:0]  acc_high;
  logic        [15:0]  acc_low;
  logic signed [40:0]  acc_sum;
  logic signed [55:0]  product;

  // rounding and saturation
  logic        [5:0]   shift_amount;
  logic signed [55:0]  product_shifted;
  logic                round_valid;
  logic        [1:0]   round_lane;
  logic signed [51:0]  round_value;
  logic signed [52:0]  round_sum;
  logic signed [51:0]  rounded;
  logic        [23:0]  g_saturated;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  assign frame_done = busy && energy_done && div_state == DIV_IDLE && !g_active
                      && (!divider_frame || div_partition == 5'(PARTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      ready         <= 1'b0;
      power_frame   <= 1'b0;
      divider_frame <= 1'b0;
      table_in_use  <= 1'b0;
      compare_now   <= 1'b0;
    end else if (clear) begin
      busy          <= 1'b0;
      ready         <= 1'b0;
      power_frame   <= 1'b0;
      divider_frame <= 1'b0;
      table_in_use  <= 1'b0;
      compare_now   <= 1'b0;
    end else begin
      compare_now <= start;
      if (start) begin
        busy          <= 1'b1;
        ready         <= 1'b0;
        power_frame   <= (sweep_phase == 5'd0);
        divider_frame <= (sweep_phase == 5'd1);
        table_in_use  <= powers_valid;
      end else if (frame_done) begin
        busy  <= 1'b0;
        ready <= 1'b0;
      end else if (g_active && round_valid && round_lane == 2'(LANES - 1) && g_first) begin
        ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Partition-0 hold
  // ==========================================================================

  // At the start of sweep s + 2 the hold sums switch sets before the hold is
  // decided, so E and P(0) always belong to the same power sweep.
  assign energy_use_sum     = {1'b0, energy_use} + {10'd0, square};
  assign energy_pending_sum = {1'b0, energy_pending} + {10'd0, square};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_use     <= 40'd0;
      energy_pending <= 40'd0;
      energy_done    <= 1'b0;
      hold_limit     <= 39'd0;
      hold           <= 1'b0;
    end else if (clear) begin
      energy_use     <= 40'd0;
      energy_pending <= 40'd0;
      energy_done    <= 1'b0;
      hold_limit     <= 39'd0;
      hold           <= 1'b0;
    end else if (start) begin
      if (sweep_phase == 5'd2 && powers_valid) begin
        energy_use <= energy_pending;
      end
      if (sweep_phase == 5'd0) begin
        energy_pending <= 40'd0;
      end
      energy_done <= 1'b0;
      hold_limit  <= {1'b0, power_zero} + {7'd0, delta};
    end else begin
      if (compare_now) begin
        hold <= ({1'b0, hold_limit} < energy_use);
      end
      if (sum_energy) begin
        energy_use     <= energy_use_sum[40] ? {40{1'b1}} : energy_use_sum[39:0];
        energy_pending <= energy_pending_sum[40] ? {40{1'b1}} : energy_pending_sum[39:0];
        energy_done    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stream delay
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 4'd0;
    end else if (clear) begin
      stream_valid <= 4'd0;
    end else begin
      stream_valid <= {stream_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_tap <= '0;
    end else begin
      stream_tap <= {stream_tap[2:0], read_tap};
    end
  end

  // one cycle ahead of the broadcast registers
  assign slot_start = stream_valid[2] && stream_tap[2][6:0] == 7'd0;
  assign slot_now   = stream_tap[2][10:7];

  // ==========================================================================
  // Squarer and power sums
  // ==========================================================================

  assign power_take = power_frame && stream_valid[3] && !(TWO_MODELS && stream_tap[3][10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_now    <= 1'b0;
      square_input  <= 16'sd0;
      square_power  <= 1'b0;
      square_energy <= 1'b0;
      square_first  <= 1'b0;
      square_last   <= 1'b0;
    end else if (clear) begin
      energy_now    <= 1'b0;
      square_power  <= 1'b0;
      square_energy <= 1'b0;
    end else begin
      energy_now    <= stream_valid[3] && stream_tap[3] == 11'd2047;
      square_power  <= power_take;
      square_energy <= energy_now;
      square_first  <= stream_tap[3][6:0] == 7'd0;
      square_last   <= stream_tap[3][6:0] == 7'd127;
      if (energy_now) begin
        square_input <= x_new[23:8];
      end else if (power_take) begin
        square_input <= sample_upd[23:8];
      end
    end
  end

  assign square_full = square_input * square_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square     <= 31'd0;
      sum_power  <= 1'b0;
      sum_energy <= 1'b0;
      sum_first  <= 1'b0;
      sum_last   <= 1'b0;
    end else if (clear) begin
      sum_power  <= 1'b0;
      sum_energy <= 1'b0;
    end else begin
      sum_power  <= square_power;
      sum_energy <= square_energy;
      sum_first  <= square_first;
      sum_last   <= square_last;
      if (square_power || square_energy) begin
        square <= square_full[30:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum  <= 38'd0;
      power_push <= 1'b0;
    end else if (clear) begin
      power_sum  <= 38'd0;
      power_push <= 1'b0;
    end else begin
      power_push <= sum_power && sum_last;
      if (sum_power && sum_first) begin
        power_sum <= {7'd0, square};
      end else if (sum_power) begin
        power_sum <= power_sum + {7'd0, square};
      end
    end
  end

  // ==========================================================================
  // Power set
  // ==========================================================================

  // The power sweep pushes P(0) first, and the divider takes the set from
  // the head in the same order in the next frame.
  assign power_head  = power_store[0];
  assign power_shift = power_push || (div_state == DIV_PAIR && !div_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        power_store[p] <= 38'd0;
      end
    end else if (power_shift) begin
      for (int p = 0; p < PARTS - 1; p++) begin
        power_store[p] <= power_store[p + 1];
      end
      power_store[PARTS - 1] <= power_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_previous <= 38'd0;
      power_zero     <= 38'd0;
    end else if (clear) begin
      power_previous <= 38'd0;
      power_zero     <= 38'd0;
    end else if (div_state == DIV_PAIR && !div_zero) begin
      power_previous <= power_head;
      if (div_partition == 5'd0) begin
        power_zero <= power_head;
      end
    end
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  // The new reciprocal of a partition replaces the one in use only after the
  // last batch that reads it has started.
  assign div_allowed = busy && divider_frame && div_partition != 5'(PARTS)
                       && g_started > div_partition + 5'(SLOT_SKIP);

  // The set after a clear takes delta as it stands at the clear, and a new
  // set takes it as it stands at the start of the frame after its power
  // sweep, so that one set never mixes two values.
  assign normalizer   = {1'b0, pair_sum} + {8'd0, div_zero ? delta : divider_delta};
  assign divisor      = norm_value[39:24];
  assign trial        = {1'b0, remainder, 1'b0} - {2'd0, divisor};
  assign mantissa_new = quotient[16] ? 16'hffff : quotient[15:0];
  assign exponent_new = 6'd39 - norm_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_state     <= DIV_IDLE;
      div_zero      <= 1'b0;
      div_partition <= 5'd0;
      zero_pending  <= 1'b1;
      zero_ready    <= 1'b0;
      pair_sum      <= 39'd0;
      norm_value    <= 40'd0;
      norm_count    <= 6'd0;
      remainder     <= 16'd0;
      quotient      <= 17'd0;
      div_count     <= 5'd0;
    end else if (clear) begin
      div_state     <= DIV_IDLE;
      div_zero      <= 1'b0;
      div_partition <= 5'd0;
      zero_pending  <= 1'b1;
      zero_ready    <= 1'b0;
    end else begin
      if (start) begin
        div_partition <= 5'd0;
      end
      case (div_state)
        DIV_IDLE: begin
          if (zero_pending) begin
            zero_pending <= 1'b0;
            div_zero     <= 1'b1;
            pair_sum     <= 39'd0;
            div_state    <= DIV_SUM;
          end else if (div_allowed) begin
            div_zero  <= 1'b0;
            div_state <= DIV_PAIR;
          end
        end
        DIV_PAIR: begin
          if (div_partition == 5'd0) begin
            pair_sum <= {1'b0, power_head} + {1'b0, power_head};
          end else begin
            pair_sum <= {1'b0, power_head} + {1'b0, power_previous};
          end
          div_state <= DIV_SUM;
        end
        DIV_SUM: begin
          if (normalizer == 40'd0) begin
            norm_value <= 40'd1;
          end else begin
            norm_value <= normalizer;
          end
          norm_count <= 6'd0;
          div_state  <= DIV_NORMALIZE;
        end
        DIV_NORMALIZE: begin
          if (norm_value[39]) begin
            remainder <= 16'h4000;
            quotient  <= 17'd0;
            div_count <= 5'd0;
            div_state <= DIV_DIVIDE;
          end else begin
            norm_value <= {norm_value[38:0], 1'b0};
            norm_count <= norm_count + 6'd1;
          end
        end
        DIV_DIVIDE: begin
          if (trial[17]) begin
            remainder <= {remainder[14:0], 1'b0};
            quotient  <= {quotient[15:0], 1'b0};
          end else begin
            remainder <= trial[15:0];
            quotient  <= {quotient[15:0], 1'b1};
          end
          div_count <= div_count + 5'd1;
          if (div_count == 5'd16) begin
            div_state <= DIV_WRITE;
          end
        end
        DIV_WRITE: begin
          if (div_zero) begin
            zero_ready <= 1'b1;
          end else begin
            div_partition <= div_partition + 5'd1;
          end
          div_state <= DIV_IDLE;
        end
        default: begin
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_delta <= 32'd0;
    end else if (start) begin
      divider_delta <= delta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_zero  <= 16'd0;
      exponent_zero  <= 6'd0;
      for (int p = 0; p < PARTS; p++) begin
        mantissa_table[p] <= 16'd0;
        exponent_table[p] <= 6'd0;
      end
    end else if (div_state == DIV_WRITE) begin
      if (div_zero) begin
        mantissa_zero <= mantissa_new;
        exponent_zero <= exponent_new;
      end else begin
        mantissa_table[div_partition[PART_BITS-1:0]] <= mantissa_new;
        exponent_table[div_partition[PART_BITS-1:0]] <= exponent_new;
      end
    end
  end

  // ==========================================================================
  // Step factor batches
  // ==========================================================================

  // A batch computes g of one slot (128 taps) for every lane. The first runs
  // before the sweep, and each later one during the slot before its own.
  assign g_start = g_request && !g_active && mue_done && (table_in_use || zero_ready);
  assign g_part  = g_request_slot[PART_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_request        <= 1'b0;
      g_request_slot   <= 4'd0;
      g_active         <= 1'b0;
      g_first          <= 1'b0;
      g_model          <= 1'b0;
      g_started        <= 5'd0;
      mantissa_operand <= 16'd0;
      exponent_operand <= 6'd0;
      zero_operand     <= 1'b0;
    end else if (clear) begin
      g_request <= 1'b0;
      g_active  <= 1'b0;
      g_first   <= 1'b0;
      g_started <= 5'd0;
    end else begin
      if (start) begin
        g_request      <= 1'b1;
        g_request_slot <= 4'd0;
        g_first        <= 1'b1;
        g_started      <= 5'd0;
      end else if (slot_start && slot_now != 4'd15) begin
        g_request      <= 1'b1;
        g_request_slot <= slot_now + 4'd1;
      end else if (g_start) begin
        g_request <= 1'b0;
      end

      if (g_start) begin
        g_active  <= 1'b1;
        g_model   <= g_request_slot[3];
        g_started <= g_started + 5'd1;
        if (table_in_use) begin
          mantissa_operand <= mantissa_table[g_part];
          exponent_operand <= exponent_table[g_part];
        end else begin
          mantissa_operand <= mantissa_zero;
          exponent_operand <= exponent_zero;
        end
        zero_operand <= hold && g_part == '0;
      end else if (round_valid && round_lane == 2'(LANES - 1)) begin
        g_active <= 1'b0;
        g_first  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shift-add multiplier
  // ==========================================================================

  // One multiplier does mu * e for the four microphones, then mu * e * rm for
  // each lane and slot, one bit of the 16-bit operand per cycle.
  assign mult_free = !mult_running;
  assign load_mue  = mult_free && mue_pending;
  assign load_g    = mult_free && !mue_pending && g_active && g_issued != 3'(LANES);

  always_comb begin
    if (TWO_MODELS) begin
      g_microphone = {g_issued[0], g_model};
    end else begin
      g_microphone = g_issued[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mue_pending <= 1'b0;
      mue_done    <= 1'b0;
      mue_index   <= 2'd0;
      g_issued    <= 3'd0;
    end else if (clear) begin
      mue_pending <= 1'b0;
      mue_done    <= 1'b0;
      mue_index   <= 2'd0;
      g_issued    <= 3'd0;
    end else begin
      if (start) begin
        mue_pending <= 1'b1;
        mue_done    <= 1'b0;
        mue_index   <= 2'd0;
      end else if (load_mue) begin
        mue_index <= mue_index + 2'd1;
        if (mue_index == 2'd3) begin
          mue_pending <= 1'b0;
        end
      end
      if (mult_product && !mult_kind_g && mult_index == 2'd3) begin
        mue_done <= 1'b1;
      end
      if (g_start) begin
        g_issued <= 3'd0;
      end else if (load_g) begin
        g_issued <= g_issued + 3'd1;
      end
    end
  end

  assign acc_sum = acc_high + (acc_low[0] ? {mult_operand[39], mult_operand} : 41'sd0);
  assign product = {acc_high[39:0], acc_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_running <= 1'b0;
      mult_product <= 1'b0;
      mult_count   <= 4'd0;
      mult_kind_g  <= 1'b0;
      mult_index   <= 2'd0;
      mult_operand <= 40'sd0;
      acc_high     <= 41'sd0;
      acc_low      <= 16'd0;
    end else if (clear) begin
      mult_running <= 1'b0;
      mult_product <= 1'b0;
    end else begin
      mult_product <= mult_running && mult_count == 4'd15;
      if (load_mue) begin
        mult_running <= 1'b1;
        mult_count   <= 4'd0;
        mult_kind_g  <= 1'b0;
        mult_index   <= mue_index;
        mult_operand <= 40'($signed(errors[24 * mue_index +: 24]));
        acc_high     <= 41'sd0;
        acc_low      <= mu[16 * mue_index +: 16];
      end else if (load_g) begin
        mult_running <= 1'b1;
        mult_count   <= 4'd0;
        mult_kind_g  <= 1'b1;
        mult_index   <= g_issued[1:0];
        mult_operand <= mu_error[g_microphone];
        acc_high     <= 41'sd0;
        acc_low      <= mantissa_operand;
      end else if (mult_running) begin
        acc_high   <= {acc_sum[40], acc_sum[40:1]};
        acc_low    <= {acc_sum[0], acc_low[15:1]};
        mult_count <= mult_count + 4'd1;
        if (mult_count == 4'd15) begin
          mult_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        mu_error[m] <= 40'sd0;
      end
    end else if (mult_product && !mult_kind_g) begin
      mu_error[mult_index] <= product[39:0];
    end
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // rsh(v, n + 5) is formed as ((v >>> (n + 4)) + 1) >>> 1.
  assign shift_amount    = exponent_operand + 6'd4;
  assign product_shifted = product >>> shift_amount;
  assign round_sum       = {round_value[51], round_value} + 53'sd1;
  assign rounded         = round_sum[52:1];

  always_comb begin
    if (!rounded[51] && rounded[50:23] != '0) begin
      g_saturated = 24'h7f_ffff;
    end else if (rounded[51] && rounded[50:23] != '1) begin
      g_saturated = 24'h80_0000;
    end else begin
      g_saturated = rounded[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_lane  <= 2'd0;
      round_value <= 52'sd0;
    end else if (clear) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= mult_product && mult_kind_g;
      if (mult_product && mult_kind_g) begin
        round_lane  <= mult_index;
        round_value <= product_shifted[51:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        g_next[l] <= 24'd0;
      end
    end else if (clear) begin
      for (int l = 0; l < LANES; l++) begin
        g_next[l] <= 24'd0;
      end
    end else if (round_valid) begin
      g_next[round_lane[LANE_BITS-1:0]] <= zero_operand ? 24'd0 : g_saturated;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  // Busy covers the step factors and the sweep's power and energy sums. The
  // reciprocal of a clear, the divider, the multiplier and the stages of the
  // broadcast stream can run on beyond it, and so can a batch request.
  assign active = busy | zero_pending | (div_state != DIV_IDLE) | (|stream_valid)
                  | energy_now | square_power | square_energy | sum_power | sum_energy
                  | power_push | compare_now | mue_pending | mult_running | mult_product
                  | round_valid | g_request | g_active;

  // ==========================================================================
  // Step outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else if (slot_start) begin
      for (int l = 0; l < LANES; l++) begin
        step[24 * l +: 24] <= g_next[l];
      end
    end
  end

  // each batch ends within the slot before its own
  assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> !g_active);

endmodule
