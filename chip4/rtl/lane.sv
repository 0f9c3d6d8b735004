// ---------------------------------------------------------------------------
// lane.sv : one canceller lane, filter and coefficient update
// ---------------------------------------------------------------------------

module lane #(
  parameter int MODELS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               mem_clear,
  input  logic        [9:0]  clear_addr,
  input  logic               sweep_valid,
  input  logic        [10:0] sweep_tap,
  input  logic signed [23:0] sample_filt,
  input  logic signed [23:0] sample_upd,
  input  logic signed [23:0] step,
  output logic signed [23:0] y0,
  output logic signed [23:0] y1,
  output logic               sweep_done
);

  localparam bit TWO_MODELS = (MODELS == 2);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // entry
  logic               entry_valid;
  logic        [10:0] entry_tap;
  logic signed [23:0] entry_filter_sample;
  logic signed [15:0] entry_update_sample;
  logic signed [23:0] entry_step;
  logic               memory_clear;
  logic        [9:0]  memory_clear_address;

  // read issued
  logic               read_valid;
  logic        [10:0] read_tap;
  logic signed [23:0] read_filter_sample;
  logic signed [31:0] update_product_high;
  logic signed [32:0] update_product_low;

  // read data
  logic        [31:0] read_data_a;
  logic        [31:0] read_data_b;
  logic        [31:0] read_word_a;
  logic        [31:0] read_word_b;
  logic signed [39:0] update_product;
  logic               update_valid;
  logic        [10:0] update_tap;
  logic signed [23:0] update_filter_sample;
  logic signed [35:0] update_term;

  // updated coefficient
  logic signed [31:0] coefficient_old;
  logic signed [36:0] coefficient_sum;
  logic signed [31:0] coefficient_next;
  logic signed [31:0] coefficient_new;
  logic               write_valid;
  logic        [10:0] write_tap;
  logic signed [23:0] write_filter_sample;

  // write port
  logic               write_enable_a;
  logic               write_enable_b;
  logic        [9:0]  write_address;
  logic        [31:0] write_data;

  // filter products
  logic               filter_valid;
  logic               filter_first;
  logic               filter_last;
  logic               filter_model;
  logic signed [29:0] filter_product_high;
  logic signed [30:0] filter_product_low;

  // accumulator
  logic signed [52:0] accumulator_base;
  logic signed [52:0] accumulator_next;
  logic signed [52:0] accumulator;
  logic               sum_valid;
  logic               sum_last;
  logic               sum_model;

  // output
  logic signed [36:0] output_rounded;
  logic signed [23:0] output_next;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      read_valid   <= 1'b0;
      update_valid <= 1'b0;
      write_valid  <= 1'b0;
      filter_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else if (clear) begin
      entry_valid  <= 1'b0;
      read_valid   <= 1'b0;
      update_valid <= 1'b0;
      write_valid  <= 1'b0;
      filter_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      entry_valid  <= sweep_valid;
      read_valid   <= entry_valid;
      update_valid <= read_valid;
      write_valid  <= update_valid;
      filter_valid <= write_valid;
      sum_valid    <= filter_valid;
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  // xs = h(k+1) >> 8 is all the update needs
  always_ff @(posedge clk) begin
    entry_tap           <= sweep_tap;
    entry_filter_sample <= sample_filt;
    entry_update_sample <= sample_upd[23:8];
    entry_step          <= step;
  end

  // clear sweep request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_clear <= 1'b0;
    end else begin
      memory_clear <= mem_clear;
    end
  end

  always_ff @(posedge clk) begin
    memory_clear_address <= clear_addr;
  end

  // ==========================================================================
  // Coefficient memories
  // ==========================================================================

  // Port A reads the tap one cycle after entry, and port B writes it back
  // from the updated-coefficient register three cycles later. A sweep never
  // reads an address again within that window.

  sram_coef u_coef_a (
    .clk           (clk),
    .read_enable   (entry_valid & ~entry_tap[10]),
    .read_address  (entry_tap[9:0]),
    .read_data     (read_data_a),
    .write_enable  (write_enable_a),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sram_coef u_coef_b (
    .clk           (clk),
    .read_enable   (entry_valid & entry_tap[10]),
    .read_address  (entry_tap[9:0]),
    .read_data     (read_data_b),
    .write_enable  (write_enable_b),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // write-back or clear sweep
  always_comb begin
    write_enable_a = memory_clear | (write_valid & ~write_tap[10]);
    write_enable_b = memory_clear | (write_valid & write_tap[10]);
    write_address  = memory_clear ? memory_clear_address : write_tap[9:0];
    write_data     = memory_clear ? 32'd0 : coefficient_new;
  end

  // ==========================================================================
  // Stage 1 : read issued, update partial products
  // ==========================================================================

  // g times xs, with xs split into a signed high byte and an unsigned low
  // byte
  always_ff @(posedge clk) begin
    read_tap            <= entry_tap;
    read_filter_sample  <= entry_filter_sample;
    update_product_high <= entry_step * $signed(entry_update_sample[15:8]);
    update_product_low  <= entry_step * $signed({1'b0, entry_update_sample[7:0]});
  end

  // ==========================================================================
  // Stage 2 : read data, rounded update term
  // ==========================================================================

  always_comb begin
    update_product = $signed({update_product_high, 8'd0}) + 40'(update_product_low) + 40'sd8;
  end

  // The macro outputs go straight into these registers, because the read
  // leaves only about 1.3 ns for wire and setup.
  always_ff @(posedge clk) begin
    read_word_a          <= read_data_a;
    read_word_b          <= read_data_b;
    update_tap           <= read_tap;
    update_filter_sample <= read_filter_sample;
    update_term          <= update_product[39:4];
  end

  // ==========================================================================
  // Stage 3 : saturating coefficient update
  // ==========================================================================

  always_comb begin
    coefficient_old = update_tap[10] ? read_word_b : read_word_a;
    coefficient_sum = 37'(coefficient_old) + 37'(update_term);
    if (!coefficient_sum[36] && coefficient_sum[35:31] != 5'b00000) begin
      coefficient_next = 32'sh7fff_ffff;
    end else if (coefficient_sum[36] && coefficient_sum[35:31] != 5'b11111) begin
      coefficient_next = 32'sh8000_0000;
    end else begin
      coefficient_next = coefficient_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    coefficient_new     <= coefficient_next;
    write_tap           <= update_tap;
    write_filter_sample <= update_filter_sample;
  end

  // ==========================================================================
  // Stage 4 : filter partial products
  // ==========================================================================

  // (w >> 14) times h(k), with h(k) split into a signed high half and an
  // unsigned low half
  always_ff @(posedge clk) begin
    filter_product_high <= $signed(coefficient_new[31:14]) * $signed(write_filter_sample[23:12]);
    filter_product_low  <= $signed(coefficient_new[31:14]) * $signed({1'b0, write_filter_sample[11:0]});
    filter_first        <= (write_tap[9:0] == 10'd0) && (TWO_MODELS || !write_tap[10]);
    filter_last         <= (write_tap[9:0] == 10'd1023) && (TWO_MODELS || write_tap[10]);
    filter_model        <= write_tap[10];
  end

  // ==========================================================================
  // Stage 5 : accumulator
  // ==========================================================================

  // The first tap of a model restarts the sum.
  always_comb begin
    accumulator_base = filter_first ? 53'sd0 : accumulator;
    accumulator_next = accumulator_base + 53'($signed({filter_product_high, 12'd0})) + 53'(filter_product_low);
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      accumulator <= accumulator_next;
    end
    sum_last  <= filter_last;
    sum_model <= filter_model;
  end

  // ==========================================================================
  // Stage 6 : rounded and saturated outputs
  // ==========================================================================

  always_comb begin
    output_rounded = 37'($signed(accumulator[52:17])) + 37'(accumulator[16]);
    if (!output_rounded[36] && output_rounded[35:23] != 13'h0000) begin
      output_next = 24'sh7f_ffff;
    end else if (output_rounded[36] && output_rounded[35:23] != 13'h1fff) begin
      output_next = 24'sh80_0000;
    end else begin
      output_next = output_rounded[23:0];
    end
  end

  // y0 holds the first model, and with two models y1 the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0         <= 24'sd0;
      sweep_done <= 1'b0;
    end else if (clear) begin
      y0         <= 24'sd0;
      sweep_done <= 1'b0;
    end else begin
      if (sum_valid && sum_last && !(TWO_MODELS && sum_model)) begin
        y0 <= output_next;
      end
      sweep_done <= sum_valid && sum_last && sum_model;
    end
  end

  if (TWO_MODELS) begin : g_second_model
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y1 <= 24'sd0;
      end else if (clear) begin
        y1 <= 24'sd0;
      end else if (sum_valid && sum_last && sum_model) begin
        y1 <= output_next;
      end
    end
  end else begin : g_one_model
    assign y1 = 24'sd0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Port B carries both the write-back and the clear sweep.
  assert property (@(posedge clk) disable iff (!rst_n) !(memory_clear && write_valid));

endmodule
