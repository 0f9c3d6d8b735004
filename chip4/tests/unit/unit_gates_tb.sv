// ---------------------------------------------------------------------------
// unit_gates_tb.sv : unit clock gates against an ungated twin
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module unit_gates_tb;

  localparam real CLK_NS  = 9.708;
  localparam real BCLK_NS = 122.0;
  localparam real SCLK_NS = 100.0;

  localparam int UNITS  = 4;
  localparam int ROUNDS = 3;
  localparam int SLOTS  = 8;

  localparam string UNIT_NAMES [UNITS] = '{"notch bank", "shifter", "detector", "step unit"};

  // register addresses
  localparam logic [6:0] ADDRESS_CTRL     = 7'h01;
  localparam logic [6:0] ADDRESS_MU0      = 7'h08;
  localparam logic [6:0] ADDRESS_SHIFT    = 7'h0D;
  localparam logic [6:0] ADDRESS_HOWL_ON  = 7'h0E;
  localparam logic [6:0] ADDRESS_ANF_RHO  = 7'h11;
  localparam logic [6:0] ADDRESS_NOTCH0_C = 7'h14;

  // HOWL_EN, SHIFT_EN and every notch
  localparam logic [31:0] CTRL_RUN = 32'h0000_00FC;

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic       clk         = 1'b0;
  logic       rst_n       = 1'b1;
  logic       tdm_bclk    = 1'b0;
  logic       tdm_fsync   = 1'b0;
  logic       tdm_mic_in  = 1'b0;
  logic       tdm_feed_in = 1'b0;
  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic       bypass      = 1'b0;
  logic       scan_en     = 1'b0;
  logic       test_mode   = 1'b0;
  logic [3:0] scan_in     = 4'b0000;

  wire  [1:0] tdm_mic_out;
  wire  [1:0] tdm_dac_out;
  wire  [1:0] spi_miso;
  wire  [1:0] irq;
  wire  [7:0] scan_out;

  // The twin holds scan_en high, so every clock gate in it stays open and
  // it serves as the ungated reference.
  afc_chip gated (
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_mic_in  (tdm_mic_in),
    .tdm_feed_in (tdm_feed_in),
    .tdm_mic_out (tdm_mic_out[0]),
    .tdm_dac_out (tdm_dac_out[0]),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso[0]),
    .irq         (irq[0]),
    .bypass      (bypass),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out[3:0])
  );

  afc_chip open (
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_mic_in  (tdm_mic_in),
    .tdm_feed_in (tdm_feed_in),
    .tdm_mic_out (tdm_mic_out[1]),
    .tdm_dac_out (tdm_dac_out[1]),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso[1]),
    .irq         (irq[1]),
    .bypass      (bypass),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b1),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out[7:4])
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(0.731 + 0.389 * (seed % 13));
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.217 + 1.733 * (seed % 7));
    forever begin
      #(BCLK_NS / 2.0);
      tdm_bclk = ~tdm_bclk;
    end
  end

  // ==========================================================================
  // TDM traffic
  // ==========================================================================

  // Every slot carries random bits, so every unit has work in every frame.
  // The feed is the microphone word 12 dB lower.
  int frames = 0;

  initial begin : tdm_master
    logic [31:0] mic_word;
    logic [31:0] feed_word;
    forever begin
      for (int position = 0; position < 256; position++) begin
        if (position % 32 == 0) begin
          mic_word  = $urandom;
          feed_word = {{2{mic_word[31]}}, mic_word[31:2]};
        end
        @(negedge tdm_bclk);
        tdm_fsync   = position == 0;
        tdm_mic_in  = mic_word[31 - position % 32];
        tdm_feed_in = feed_word[31 - position % 32];
      end
      frames++;
    end
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] bits;
    bits = {1'b0, address, data};
    spi_cs_n = 1'b0;
    spi_mosi = bits[39];
    for (int index = 38; index >= -1; index--) begin
      #(SCLK_NS / 2.0);
      spi_sclk = 1'b1;
      #(SCLK_NS / 2.0);
      spi_sclk = 1'b0;
      if (index >= 0) begin
        spi_mosi = bits[index];
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCLK_NS);
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int MISMATCH_LIMIT = 20;

  bit compare = 1'b0;
  int errors  = 0;

  `define SAME(name) \
    if (gated.u_core.name !== open.u_core.name) begin \
      errors++; \
      if (errors <= MISMATCH_LIMIT) \
        $display("[%0.3f us] MISMATCH %s: gated %h, open %h", $realtime / 1000.0, `"name`", \
                 gated.u_core.name, open.u_core.name); \
    end

  // Pads and unit outputs are compared in the middle of every core cycle.
  always @(negedge clk) begin
    if (compare) begin
      if ({tdm_mic_out[0], tdm_dac_out[0], spi_miso[0], irq[0], scan_out[3:0]}
          !== {tdm_mic_out[1], tdm_dac_out[1], spi_miso[1], irq[1], scan_out[7:4]}) begin
        errors++;
        if (errors <= MISMATCH_LIMIT) begin
          $display("[%0.3f us] MISMATCH pads: gated %b%b%b%b %b, open %b%b%b%b %b",
                   $realtime / 1000.0, tdm_mic_out[0], tdm_dac_out[0], spi_miso[0], irq[0],
                   scan_out[3:0], tdm_mic_out[1], tdm_dac_out[1], spi_miso[1], irq[1], scan_out[7:4]);
        end
      end
      `SAME(notch_result)
      `SAME(notch_done)
      `SAME(x_new)
      `SAME(x_clamped)
      `SAME(shifter_done)
      `SAME(engaged)
      `SAME(frozen_c)
      `SAME(anf_coef)
      `SAME(u_howl_detect.q1)
      `SAME(u_howl_detect.q2)
      `SAME(engage_event)
      `SAME(release_event)
      `SAME(howl_done)
      `SAME(step)
      `SAME(step_ready)
      `SAME(step_busy)
      `SAME(filter_out)
      `SAME(read_data)
    end
  end

  // ==========================================================================
  // Events met by a shut gate
  // ==========================================================================

  // A clear, a register write or the fall of scan_en counts for a unit when
  // that unit's gate was shut in the cycle before, so that the clock edge
  // that takes the event is the first one the gate lets through.
  logic [UNITS-1:0] enable;
  logic [UNITS-1:0] enable_q   = '1;
  logic             clear_q    = 1'b0;
  logic             scan_en_q  = 1'b0;
  int               clear_hits [UNITS];
  int               write_hits [UNITS];
  int               mode_hits  [UNITS];
  int               clears     = 0;
  int               writes     = 0;
  int               mode_falls = 0;

  assign enable = {gated.u_core.step_enable, gated.u_core.howl_enable,
                   gated.u_core.shifter_enable, gated.u_core.notch_enable};

  always @(posedge clk) begin
    if (compare) begin
      if (gated.u_core.clear && !clear_q) begin
        clears++;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (!enable_q[unit]) clear_hits[unit]++;
        end
      end
      if (gated.u_core.write_valid) begin
        writes++;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (!enable_q[unit]) write_hits[unit]++;
        end
      end
      if (scan_en_q && !gated.u_core.scan_en) begin
        mode_falls++;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (!enable[unit]) mode_hits[unit]++;
        end
      end
    end
    enable_q  <= enable;
    clear_q   <= gated.u_core.clear;
    scan_en_q <= gated.u_core.scan_en;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Each round places every kind of event at eight points of the frame,
  // 1 to 28 us after the frame pulse. The tick comes 15.5 us after the
  // pulse and the sweep ends about 21 us after the tick, so the points fall
  // both in the work of each unit and in its idle time.
  localparam real OFFSET_US [SLOTS] = '{1.0, 3.7, 7.9, 11.3, 15.1, 16.4, 23.2, 28.4};

  task automatic wait_frame_point(input int round, input int slot);
    @(posedge tdm_fsync);
    #((OFFSET_US[slot] + 0.33 * round) * 1000.0);
  endtask

  task automatic core_reset();
    spi_write(ADDRESS_CTRL, CTRL_RUN | 32'h1);
  endtask

  task automatic unit_write(input int slot);
    logic [6:0]  address;
    logic [31:0] data;
    case (slot % 4)
      0: begin
        address = ADDRESS_NOTCH0_C + 7'(slot % 8);
        data    = $urandom & 32'h3FFFF;
      end
      1: begin
        address = ADDRESS_SHIFT;
        data    = $urandom & 32'hFF;
      end
      2: begin
        address = ADDRESS_HOWL_ON + 7'(slot % 3);
        data    = $urandom & 32'hFFFF;
      end
      default: begin
        address = ADDRESS_MU0 + 7'(slot % 4);
        data    = $urandom & 32'hFFFF;
      end
    endcase
    spi_write(address, data);
  endtask

  // Scan shift and capture on the core clock: test_mode and scan_en rise
  // together, scan_en falls first and test_mode two cycles later.
  task automatic mode_change(input int cycles);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 4'($urandom);
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    scan_in   = 4'b0000;
  endtask

  initial begin : events
    bit failed;

    #2.0;
    rst_n = 1'b0;
    #250.0;
    rst_n = 1'b1;
    repeat (3) @(posedge tdm_fsync);

    spi_write(ADDRESS_CTRL, CTRL_RUN);
    spi_write(ADDRESS_NOTCH0_C, 32'h1_0000);
    spi_write(ADDRESS_NOTCH0_C + 7'd1, 32'hF000);
    spi_write(ADDRESS_ANF_RHO, 32'hF852);
    repeat (2) @(posedge tdm_fsync);
    compare = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        wait_frame_point(round, slot);
        core_reset();
        wait_frame_point(round, slot);
        unit_write(slot + round);
        wait_frame_point(round, slot);
        mode_change(8 + 5 * slot);
      end
    end
    repeat (2) @(posedge tdm_fsync);

    // every event kind must have met every unit's gate shut
    failed = errors > 0;
    $display("events: %0d clears, %0d writes, %0d falls of scan_en, %0d frames",
             clears, writes, mode_falls, frames);
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("%-10s gate shut at %0d clears, %0d writes, %0d falls of scan_en",
               UNIT_NAMES[unit], clear_hits[unit], write_hits[unit], mode_hits[unit]);
      if (clear_hits[unit] == 0 || write_hits[unit] == 0 || mode_hits[unit] == 0) begin
        $display("MISSED %s: an event kind never met its gate shut", UNIT_NAMES[unit]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("unit_gates_tb: gated and open chips differ or an event was missed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(ROUNDS * SLOTS * 3 * 2 * 32_000.0 + 500_000.0);
    $display("BENCH FAIL: watchdog");
    $error("unit_gates_tb: watchdog");
    $finish;
  end

endmodule
