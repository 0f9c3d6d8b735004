// ---------------------------------------------------------------------------
// shifter.sv : Hilbert filter, NCO and mixer of the forward path
// ---------------------------------------------------------------------------

module shifter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [23:0] sample,
  input  logic               shift_en,
  input  logic        [7:0]  shift_setting,
  output logic               done,
  output logic signed [23:0] x_new,
  output logic               x_clamped     // x_new was clamped by the mixer's saturation
);

  // schedule, in cycles after start
  localparam logic [5:0] STEP_TAP_FIRST  = 6'd3;
  localparam logic [5:0] STEP_READ_LAST  = 6'd31;
  localparam logic [5:0] STEP_TAP_LAST   = 6'd34;
  localparam logic [5:0] STEP_MIX_COSINE = 6'd35;
  localparam logic [5:0] STEP_INCREMENT  = 6'd36;
  localparam logic [5:0] STEP_MIX_SINE   = 6'd39;

  // product kinds
  localparam logic [2:0] KIND_NONE       = 3'd0;
  localparam logic [2:0] KIND_TAP_FIRST  = 3'd1;
  localparam logic [2:0] KIND_TAP        = 3'd2;
  localparam logic [2:0] KIND_MIX_COSINE = 3'd3;
  localparam logic [2:0] KIND_INCREMENT  = 3'd4;
  localparam logic [2:0] KIND_MIX_SINE   = 3'd5;

  localparam logic signed [23:0] PHASE_UNIT = 24'sd8389;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // frame control
  logic               busy;
  logic        [5:0]  step;
  logic               take_start;
  logic        [5:0]  slot;
  logic signed [23:0] sample_held;
  logic               shift_enable_frame;

  // memory clear
  logic               memory_ready;
  logic               clearing;
  logic        [5:0]  clear_address;

  // delay-line memory
  logic               ram_enable;
  logic               ram_write;
  logic               ram_read;
  logic        [5:0]  ram_address;
  logic               mask_high;
  logic               mask_low;
  logic        [4:0]  read_word_address;
  logic        [63:0] ram_read_data;
  logic signed [23:0] read_low;
  logic signed [23:0] read_high;

  // tap issue
  logic        [5:0]  issue_tap;
  logic               tap_phase;
  logic        [4:0]  centre_tap;
  logic signed [23:0] tap_sample;
  logic signed [23:0] partner_sample;
  logic signed [17:0] hilbert_coefficient;

  // sine table
  logic        [9:0]  phase_index;
  logic        [7:0]  rom_index;
  logic               rom_negative;
  logic        [16:0] rom_value;
  logic signed [17:0] minus_sine;
  logic signed [17:0] cosine;

  // multiplier pipeline
  logic        [7:0]  shift_clamped;
  logic        [2:0]  issue_kind;
  logic               load_operands;
  logic signed [17:0] next_a;
  logic signed [23:0] next_b;
  logic signed [17:0] operand_a;
  logic signed [23:0] operand_b;
  logic        [2:0]  operand_kind;
  logic        [2:0]  partial_kind;
  logic        [2:0]  product_kind;
  logic signed [41:0] product;

  // sums and outputs
  logic signed [47:0] accumulator;
  logic signed [47:0] accumulator_base;
  logic signed [23:0] rounded_sum;
  logic               sum_clamped;
  logic signed [23:0] centre;
  logic signed [23:0] quadrature;
  logic               mix_done;
  logic        [31:0] phase;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  always_comb begin
    take_start = start && !busy && !clearing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      step               <= 6'd0;
      sample_held        <= 24'sd0;
      shift_enable_frame <= 1'b0;
    end else if (clear) begin
      busy               <= 1'b0;
      step               <= 6'd0;
      sample_held        <= 24'sd0;
      shift_enable_frame <= 1'b0;
    end else if (take_start) begin
      busy               <= 1'b1;
      step               <= 6'd0;
      sample_held        <= sample;
      shift_enable_frame <= shift_en;
    end else if (busy) begin
      step <= step + 6'd1;
      if (mix_done) begin
        busy <= 1'b0;
      end
    end
  end

  // The newest sample goes to the slot, which moves on once a frame. The
  // sample j frames old then sits in slot (slot - j) mod 64, two slots a
  // word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 6'd0;
    end else if (clear) begin
      slot <= 6'd0;
    end else if (mix_done) begin
      slot <= slot + 6'd1;
    end
  end

  // ==========================================================================
  // Memory clear
  // ==========================================================================

  // The chip reset starts the clear too, so the memory never holds its
  // power-up contents when the first frame is read.
  always_comb begin
    clearing = !memory_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_ready  <= 1'b0;
      clear_address <= 6'd0;
    end else if (clear) begin
      memory_ready  <= 1'b0;
      clear_address <= 6'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'd63) begin
        memory_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Delay-line memory
  // ==========================================================================

  // Tap k is the sample 2k frames old. It lies in word (slot / 2 - k) mod 32,
  // in the half given by the lowest slot bit, and its partner in the other
  // half is 2k - 1 or 2k + 1 frames old.
  always_comb begin
    read_word_address = slot[5:1] - step[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_read    <= 1'b0;
      ram_address <= 6'd0;
      mask_high   <= 1'b0;
      mask_low    <= 1'b0;
    end else if (clear) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_read    <= 1'b0;
      ram_address <= 6'd0;
      mask_high   <= 1'b0;
      mask_low    <= 1'b0;
    end else if (clearing) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b1;
      ram_read    <= 1'b0;
      ram_address <= clear_address;
      mask_high   <= 1'b1;
      mask_low    <= 1'b1;
    end else if (take_start) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b1;
      ram_read    <= 1'b0;
      ram_address <= {1'b0, slot[5:1]};
      mask_high   <= slot[0];
      mask_low    <= !slot[0];
    end else if (busy && step <= STEP_READ_LAST) begin
      ram_enable  <= 1'b1;
      ram_write   <= 1'b0;
      ram_read    <= 1'b1;
      ram_address <= {1'b0, read_word_address};
    end else begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_read    <= 1'b0;
    end
  end

  sram_delay u_delay (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .read_enable  (ram_read),
    .address      (ram_address),
    .write_data   ({8'd0, sample_held, 8'd0, sample_held}),
    .write_mask   ({{32{mask_high}}, {32{mask_low}}}),
    .read_data    (ram_read_data)
  );

  // Only the sample bits of each half are kept.
  always_ff @(posedge clk) begin
    read_low  <= ram_read_data[23:0];
    read_high <= ram_read_data[55:32];
  end

  // ==========================================================================
  // Tap issue
  // ==========================================================================

  always_comb begin
    issue_tap  = step - STEP_TAP_FIRST;
    tap_phase  = busy && step >= STEP_TAP_FIRST && step <= STEP_TAP_LAST;
    centre_tap = slot[0] ? 5'd15 : 5'd16;
    if (slot[0]) begin
      tap_sample     = read_high;
      partner_sample = read_low;
    end else begin
      tap_sample     = read_low;
      partner_sample = read_high;
    end
  end

  // H(2k - 31) for tap k, odd symmetric
  always_comb begin
    case (issue_tap[4:0])
      5'd0    : hilbert_coefficient = -18'sd221;
      5'd1    : hilbert_coefficient = -18'sd287;
      5'd2    : hilbert_coefficient = -18'sd415;
      5'd3    : hilbert_coefficient = -18'sd616;
      5'd4    : hilbert_coefficient = -18'sd900;
      5'd5    : hilbert_coefficient = -18'sd1284;
      5'd6    : hilbert_coefficient = -18'sd1785;
      5'd7    : hilbert_coefficient = -18'sd2429;
      5'd8    : hilbert_coefficient = -18'sd3255;
      5'd9    : hilbert_coefficient = -18'sd4323;
      5'd10   : hilbert_coefficient = -18'sd5741;
      5'd11   : hilbert_coefficient = -18'sd7712;
      5'd12   : hilbert_coefficient = -18'sd10676;
      5'd13   : hilbert_coefficient = -18'sd15782;
      5'd14   : hilbert_coefficient = -18'sd27263;
      5'd15   : hilbert_coefficient = -18'sd83258;
      5'd16   : hilbert_coefficient =  18'sd83258;
      5'd17   : hilbert_coefficient =  18'sd27263;
      5'd18   : hilbert_coefficient =  18'sd15782;
      5'd19   : hilbert_coefficient =  18'sd10676;
      5'd20   : hilbert_coefficient =  18'sd7712;
      5'd21   : hilbert_coefficient =  18'sd5741;
      5'd22   : hilbert_coefficient =  18'sd4323;
      5'd23   : hilbert_coefficient =  18'sd3255;
      5'd24   : hilbert_coefficient =  18'sd2429;
      5'd25   : hilbert_coefficient =  18'sd1785;
      5'd26   : hilbert_coefficient =  18'sd1284;
      5'd27   : hilbert_coefficient =  18'sd900;
      5'd28   : hilbert_coefficient =  18'sd616;
      5'd29   : hilbert_coefficient =  18'sd415;
      5'd30   : hilbert_coefficient =  18'sd287;
      5'd31   : hilbert_coefficient =  18'sd221;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= 24'sd0;
    end else if (clear) begin
      centre <= 24'sd0;
    end else if (tap_phase && issue_tap[4:0] == centre_tap) begin
      centre <= partner_sample;
    end
  end

  // ==========================================================================
  // Sine table
  // ==========================================================================

  // The sine is looked up in step 0 and the cosine in step 1, from the
  // phase before this frame's advance. The sine is kept negated for the
  // mixer sum.
  always_comb begin
    phase_index = phase[31:22];
  end

  always_ff @(posedge clk) begin
    if (busy && step == 6'd0) begin
      rom_index    <= phase_index[8] ? ~phase_index[7:0] : phase_index[7:0];
      rom_negative <= phase_index[9];
    end
    if (busy && step == 6'd1) begin
      rom_index    <= phase_index[8] ? phase_index[7:0] : ~phase_index[7:0];
      rom_negative <= phase_index[9] ^ phase_index[8];
      minus_sine   <= rom_negative ? $signed({1'b0, rom_value}) : -$signed({1'b0, rom_value});
    end
    if (busy && step == 6'd2) begin
      cosine <= rom_negative ? -$signed({1'b0, rom_value}) : $signed({1'b0, rom_value});
    end
  end

  sine_rom u_sine_rom (
    .index (rom_index),
    .value (rom_value)
  );

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  always_comb begin
    if (shift_setting < 8'd32) begin
      shift_clamped = 8'd32;
    end else if (shift_setting > 8'd192) begin
      shift_clamped = 8'd192;
    end else begin
      shift_clamped = shift_setting;
    end
  end

  always_comb begin
    issue_kind    = KIND_NONE;
    load_operands = 1'b0;
    next_a        = hilbert_coefficient;
    next_b        = tap_sample;
    if (tap_phase) begin
      issue_kind    = (issue_tap == 6'd0) ? KIND_TAP_FIRST : KIND_TAP;
      load_operands = 1'b1;
    end else if (busy && step == STEP_MIX_COSINE) begin
      issue_kind    = KIND_MIX_COSINE;
      load_operands = 1'b1;
      next_a        = cosine;
      next_b        = centre;
    end else if (busy && step == STEP_INCREMENT) begin
      issue_kind    = KIND_INCREMENT;
      load_operands = 1'b1;
      next_a        = $signed({10'd0, shift_clamped});
      next_b        = PHASE_UNIT;
    end else if (busy && step == STEP_MIX_SINE) begin
      issue_kind    = KIND_MIX_SINE;
      load_operands = 1'b1;
      next_a        = minus_sine;
      next_b        = quadrature;
    end
  end

  always_ff @(posedge clk) begin
    if (load_operands) begin
      operand_a <= next_a;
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
  // Sums
  // ==========================================================================

  // Both sums start from the rounding half of rsh(v, 17).
  always_comb begin
    if (product_kind == KIND_TAP_FIRST || product_kind == KIND_MIX_COSINE) begin
      accumulator_base = 48'sd65536;
    end else begin
      accumulator_base = accumulator;
    end
    sum_clamped = 1'b1;
    if (!accumulator[47] && accumulator[46:40] != 7'b0000000) begin
      rounded_sum = 24'sh7f_ffff;
    end else if (accumulator[47] && accumulator[46:40] != 7'b1111111) begin
      rounded_sum = 24'sh80_0000;
    end else begin
      rounded_sum = accumulator[40:17];
      sum_clamped = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_kind == KIND_TAP_FIRST || product_kind == KIND_TAP
        || product_kind == KIND_MIX_COSINE || product_kind == KIND_MIX_SINE) begin
      accumulator <= accumulator_base + product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature <= 24'sd0;
      phase      <= 32'd0;
      mix_done   <= 1'b0;
    end else if (clear) begin
      quadrature <= 24'sd0;
      phase      <= 32'd0;
      mix_done   <= 1'b0;
    end else begin
      if (product_kind == KIND_MIX_COSINE) begin
        quadrature <= rounded_sum;
      end
      if (product_kind == KIND_INCREMENT && shift_enable_frame) begin
        phase <= phase + product[31:0];
      end
      mix_done <= (product_kind == KIND_MIX_SINE);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_new     <= 24'sd0;
      x_clamped <= 1'b0;
      done      <= 1'b0;
    end else if (clear) begin
      x_new     <= 24'sd0;
      x_clamped <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (mix_done) begin
        x_new     <= shift_enable_frame ? rounded_sum : centre;
        x_clamped <= shift_enable_frame && sum_clamped;
      end
      done <= mix_done;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A start is taken only when the unit is idle and its memory is cleared.
  assert property (@(posedge clk) disable iff (!rst_n) (start && !clear) |-> (!busy && !clearing));

endmodule
