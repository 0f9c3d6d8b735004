// ---------------------------------------------------------------------------
// tdm_if_tb.sv : TDM interface unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tdm_if_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real BCLK_NS = 122.0;
  localparam int  FRAMES  = 17;

  real  period_ns = 9.708;
  int   seed = 1;
  logic clk = 1'b0;
  logic bclk = 1'b0;
  logic rst_n = 1'b0;
  logic bclk_rst_n;
  logic test_mode = 1'b0;
  int   errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 9000) / 1000.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #($urandom_range(0, 100000) / 1000.0);
    forever begin
      #(BCLK_NS / 2.0);
      bclk = ~bclk;
    end
  end

  reset_sync u_bclk_reset (
    .clk       (bclk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .reset_n   (bclk_rst_n)
  );

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        tdm_reset = 1'b0;
  logic        tick_level;
  logic [95:0] rx_mic;
  logic [23:0] rx_feed;
  logic        tx_load = 1'b0;
  logic [95:0] tx_mic = '0;
  logic [23:0] tx_dac = '0;
  logic        tdm_fsync = 1'b0;
  logic        tdm_mic_in = 1'b0;
  logic        tdm_feed_in = 1'b0;
  logic        tdm_mic_out;
  logic        tdm_dac_out;

  tdm_if dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tdm_reset   (tdm_reset),
    .tick_level  (tick_level),
    .rx_mic      (rx_mic),
    .rx_feed     (rx_feed),
    .tx_load     (tx_load),
    .tx_mic      (tx_mic),
    .tx_dac      (tx_dac),
    .tx_ready    (),
    .bclk        (bclk),
    .bclk_rst_n  (bclk_rst_n),
    .chip_rst_n  (rst_n),
    .test_mode   (test_mode),
    .tdm_fsync   (tdm_fsync),
    .tdm_mic_in  (tdm_mic_in),
    .tdm_feed_in (tdm_feed_in),
    .tdm_mic_out (tdm_mic_out),
    .tdm_dac_out (tdm_dac_out)
  );

  // The core takes a tick from each change of the synchronized level and
  // ignores the changes while CTRL.TDM_RST is set, as the sequencer does.
  logic tick_seen = 1'b0;
  logic tick;

  assign tick = (tick_level != tick_seen) && !tdm_reset;

  always @(posedge clk) begin
    tick_seen <= tick_level;
  end

  // ==========================================================================
  // TDM master
  // ==========================================================================

  // Inputs change on the falling edge and are sampled on the rising edge.
  // Every slot carries random bits, also the low bits and slots 4 to 7.

  logic        running = 1'b0;
  int          frame = -1;
  int          position = 255;
  logic [31:0] mic_slot [8];
  logic [31:0] feed_slot [8];
  logic [95:0] frame_mic [FRAMES + 1];
  logic [23:0] frame_feed [FRAMES + 1];

  always @(negedge bclk) begin
    if (running) begin
      position = (position + 1) % 256;
      if (position == 0) begin
        frame = frame + 1;
        for (int s = 0; s < 8; s++) begin
          mic_slot[s]  = $urandom;
          feed_slot[s] = $urandom;
        end
        for (int l = 0; l < 4; l++) begin
          frame_mic[frame][24*l +: 24] = mic_slot[l][31:8];
        end
        frame_feed[frame] = feed_slot[0][31:8];
      end
      tdm_fsync   <= (position == 0);
      tdm_mic_in  <= mic_slot[position / 32][31 - position % 32];
      tdm_feed_in <= feed_slot[position / 32][31 - position % 32];
    end
  end

  // ==========================================================================
  // Core side stand-in
  // ==========================================================================

  // The toggle and held words keep the chip reset alone, so the level
  // changes only after position 127, also across a TDM reset.
  always @(posedge clk) begin
    if (tick_level != tick_seen && (position < 127 || position > 129)) begin
      $error("tick toggle changed at position %0d of frame %0d", position, frame);
      errors++;
    end
  end

  // Each taken tick hands over a new group 160 cycles later, except where a
  // skip is asked for, as after an overrun.

  logic [95:0] group_mic = '0;
  logic [23:0] group_dac = '0;
  int          handover_count = -1;
  logic        skip_next = 1'b0;
  int          tick_frame [$];

  always @(posedge clk) begin
    tx_load <= 1'b0;
    if (tick) begin
      tick_frame.push_back(frame);
      if (position < 127 || position > 129) begin
        $error("tick at position %0d of frame %0d", position, frame);
        errors++;
      end
      if (rx_mic !== frame_mic[frame] || rx_feed !== frame_feed[frame]) begin
        $error("frame %0d: received %h %h, sent %h %h", frame, rx_mic, rx_feed,
               frame_mic[frame], frame_feed[frame]);
        errors++;
      end
      if (skip_next) begin
        skip_next = 1'b0;
      end else begin
        handover_count = 160;
      end
    end
    if (handover_count == 0) begin
      tx_mic    <= {$urandom, $urandom, $urandom};
      tx_dac    <= 24'($urandom);
      tx_load   <= 1'b1;
    end
    if (handover_count >= 0) begin
      handover_count--;
    end
    if (tx_load) begin
      group_mic = tx_mic;
      group_dac = tx_dac;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  // At the rising edge of position p the outputs carry position p. A frame
  // is expected to carry the last group handed over before it starts, or
  // zeros when the interface had not seen a frame pulse by then.

  logic        expect_synced = 1'b0;
  logic        wait_sync = 1'b0;
  int          cut_from = 256;
  logic        expect_tick [FRAMES + 1];
  logic        frame_valid = 1'b0;
  logic [95:0] frame_group_mic;
  logic [23:0] frame_group_dac;
  logic [255:0] mic_bits = '0;
  logic [255:0] dac_bits = '0;
  int          frames_checked = 0;

  function automatic logic mic_expected(input int p);
    int s = p / 32;
    int i = p % 32;
    logic [23:0] word;
    if (!frame_valid || s > 3 || i > 23) begin
      return 1'b0;
    end
    word = frame_group_mic[24*s +: 24];
    return word[23 - i];
  endfunction

  function automatic logic dac_expected(input int p);
    if (!frame_valid || p > 23) begin
      return 1'b0;
    end
    return frame_group_dac[23 - p];
  endfunction

  always @(posedge bclk) begin
    if (!running) begin
      if (tdm_mic_out !== 1'b0 || tdm_dac_out !== 1'b0) begin
        $error("outputs not low before the first frame pulse");
        errors++;
      end
    end else begin
      if (position == 0 && wait_sync) begin
        wait_sync     = 1'b0;
        expect_synced = 1'b1;
      end
      if (position == 127) begin
        expect_tick[frame] = expect_synced;
      end
      mic_bits[position] = tdm_mic_out;
      dac_bits[position] = tdm_dac_out;
      if (position == 255 && frame >= 0) begin
        for (int p = 0; p < 256; p++) begin
          if (p < cut_from || p >= cut_from + 8) begin
            if (mic_bits[p] !== (p < cut_from ? mic_expected(p) : 1'b0) ||
                dac_bits[p] !== (p < cut_from ? dac_expected(p) : 1'b0)) begin
              $error("frame %0d position %0d: out %b %b", frame, p, mic_bits[p], dac_bits[p]);
              errors++;
            end
          end
        end
        frames_checked++;
      end
      if (position == 255) begin
        cut_from        = 256;
        frame_valid     = expect_synced;
        frame_group_mic = group_mic;
        frame_group_dac = group_dac;
      end
    end
  end

  // outputs change only at falling edges of bclk
  realtime last_fall = 0;
  always @(negedge bclk) begin
    last_fall = $realtime;
  end
  always @(tdm_mic_out or tdm_dac_out) begin
    if (rst_n && !tdm_reset && $realtime != last_fall) begin
      $error("output changed %0.3f ns after the falling edge", $realtime - last_fall);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_position(input int f, input int p);
    while (!(frame == f && position == p)) begin
      @(posedge bclk);
    end
    @(posedge clk);
  endtask

  task automatic set_tdm_reset(input logic value);
    tdm_reset = value;
    if (value) begin
      expect_synced = 1'b0;
      cut_from      = position + 1;
    end else begin
      wait_sync = 1'b1;
    end
  endtask

  initial begin
    repeat (20) @(posedge bclk);
    rst_n = 1'b1;
    repeat (10) @(posedge bclk);
    running   = 1'b1;
    wait_sync = 1'b1;

    // reset after frames 0 to 2, so the tick toggle stands at 1
    wait_position(3, 40);
    set_tdm_reset(1'b1);
    wait_position(5, 40);
    set_tdm_reset(1'b0);

    // the first tick after the release hands nothing over, so frame 7
    // carries the group held since frame 2
    skip_next = 1'b1;

    // Reset one position ahead of a tick: the tick is raised in bclk but
    // ignored in clk, so the release must not take it as a new one
    wait_position(9, 126);
    set_tdm_reset(1'b1);
    wait_position(10, 40);
    set_tdm_reset(1'b0);

    // reset after eight raised ticks, so the toggle stands at 0
    wait_position(12, 40);
    set_tdm_reset(1'b1);
    wait_position(13, 40);
    set_tdm_reset(1'b0);

    wait_position(FRAMES, 0);
    finish_check();
  end

  task automatic finish_check();
    int expected_ticks = 0;
    int k = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (expect_tick[f]) begin
        expected_ticks++;
        if (k >= tick_frame.size() || tick_frame[k] != f) begin
          $error("no tick in frame %0d", f);
          errors++;
        end else begin
          k++;
        end
      end
    end
    if (tick_frame.size() != expected_ticks) begin
      $error("%0d ticks, %0d expected", tick_frame.size(), expected_ticks);
      errors++;
    end
    $display("frames checked %0d, ticks %0d", frames_checked, tick_frame.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
