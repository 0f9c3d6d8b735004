// ---------------------------------------------------------------------------
// history.sv : DAC sample history and sample-pair broadcast
// ---------------------------------------------------------------------------

module history #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               mem_clear,       // clear sweep
  input  logic        [9:0]  clear_addr,
  input  logic               read_valid,      // sweep read stage
  input  logic        [10:0] read_tap,
  input  logic signed [23:0] x_new,           // held from the first tap to done
  output logic               sweep_valid,     // broadcast
  output logic        [10:0] sweep_tap,
  output logic signed [23:0] sample_filt,
  output logic signed [23:0] sample_upd,
  output logic               done             // x_new written
);

  localparam bit          TWO_MODELS = (LANES == 2);
  localparam logic [10:0] LAST_TAP   = 11'd2047;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // frame state
  logic        [10:0] base;
  logic signed [23:0] newest;

  // read stage
  logic        [10:0] local_tap;
  logic        [10:0] slot;
  logic               first_tap;
  logic               word_needed;
  logic               last_word;

  // SRAM port
  logic               ram_enable;
  logic               ram_write;
  logic               ram_read;
  logic               ram_clearing;
  logic               ram_upper;
  logic        [9:0]  ram_address;
  logic        [63:0] ram_write_data;
  logic        [63:0] ram_write_mask;
  logic        [63:0] ram_read_data;

  // address issued
  logic               issue_valid;
  logic        [10:0] issue_tap;
  logic               issue_upper;
  logic               issue_first;

  // macro access
  logic               access_valid;
  logic        [10:0] access_tap;
  logic               access_upper;
  logic               access_first;

  // word register
  logic        [63:0] read_word;
  logic               word_valid;
  logic        [10:0] word_tap;
  logic               word_upper;
  logic               word_first;
  logic signed [23:0] upd_next;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // h(j) for j = 1 to 2048 sits in slot base - j. The update sample of tap k
  // is h(k + 1), so its slot is base + ~k. Slots pair up in words from the
  // odd slot down, and the first tap of a pass always reads its own word.
  always_comb begin
    if (TWO_MODELS) begin
      local_tap = {1'b0, read_tap[9:0]};
    end else begin
      local_tap = read_tap;
    end
    slot        = base + ~local_tap;
    first_tap   = (local_tap == 11'd0);
    word_needed = read_valid && (first_tap || slot[0]);
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // The write of x_new follows the last word's capture, so any change of the
  // macro output during the write is never used.
  assign last_word = word_valid && (word_tap == LAST_TAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_read     <= 1'b0;
      ram_clearing <= 1'b0;
      ram_upper    <= 1'b0;
      ram_address  <= 10'd0;
    end else if (mem_clear) begin
      ram_enable   <= 1'b1;
      ram_write    <= 1'b1;
      ram_read     <= 1'b0;
      ram_clearing <= 1'b1;
      ram_upper    <= 1'b0;
      ram_address  <= clear_addr;
    end else if (clear) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_read     <= 1'b0;
      ram_clearing <= 1'b0;
    end else if (word_needed) begin
      ram_enable   <= 1'b1;
      ram_write    <= 1'b0;
      ram_read     <= 1'b1;
      ram_clearing <= 1'b0;
      ram_address  <= slot[10:1];
    end else if (last_word) begin
      ram_enable   <= 1'b1;
      ram_write    <= 1'b1;
      ram_read     <= 1'b0;
      ram_clearing <= 1'b0;
      ram_upper    <= base[0];
      ram_address  <= base[10:1];
    end else begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_read     <= 1'b0;
      ram_clearing <= 1'b0;
    end
  end

  // two samples a word, each in the low 24 bits of its half
  always_comb begin
    if (ram_clearing) begin
      ram_write_data = 64'd0;
      ram_write_mask = {64{1'b1}};
    end else begin
      ram_write_data = {8'd0, newest, 8'd0, newest};
      ram_write_mask = {{32{ram_upper}}, {32{!ram_upper}}};
    end
  end

  sram_history u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .read_enable  (ram_read),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data)
  );

  // ==========================================================================
  // Newest sample and write slot
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 24'sd0;
    end else if (clear) begin
      newest <= 24'sd0;
    end else if (read_valid && read_tap == 11'd0) begin
      newest <= x_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 11'd0;
      done <= 1'b0;
    end else if (clear) begin
      base <= 11'd0;
      done <= 1'b0;
    end else begin
      done <= ram_write && !ram_clearing;
      if (ram_write && !ram_clearing) begin
        base <= base + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Stream pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else if (clear) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      issue_valid  <= read_valid;
      access_valid <= issue_valid;
      word_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tap    <= 11'd0;
      issue_upper  <= 1'b0;
      issue_first  <= 1'b0;
      access_tap   <= 11'd0;
      access_upper <= 1'b0;
      access_first <= 1'b0;
      word_tap     <= 11'd0;
      word_upper   <= 1'b0;
      word_first   <= 1'b0;
    end else begin
      issue_tap    <= read_tap;
      issue_upper  <= slot[0];
      issue_first  <= first_tap;
      access_tap   <= issue_tap;
      access_upper <= issue_upper;
      access_first <= issue_first;
      word_tap     <= access_tap;
      word_upper   <= access_upper;
      word_first   <= access_first;
    end
  end

  // Nothing may stand between the macro output and this register, because
  // the read takes most of the cycle. The macro holds its output between
  // reads, so the register copies it in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else begin
      read_word <= ram_read_data;
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  always_comb begin
    if (word_upper) begin
      upd_next = $signed(read_word[55:32]);
    end else begin
      upd_next = $signed(read_word[23:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_tap   <= 11'd0;
      sample_upd  <= 24'sd0;
      sample_filt <= 24'sd0;
    end else if (clear) begin
      sweep_valid <= 1'b0;
      sweep_tap   <= 11'd0;
      sample_upd  <= 24'sd0;
      sample_filt <= 24'sd0;
    end else begin
      sweep_valid <= word_valid;
      if (word_valid) begin
        sweep_tap   <= word_tap;
        sample_upd  <= upd_next;
        sample_filt <= word_first ? newest : sample_upd;
      end
    end
  end

endmodule
