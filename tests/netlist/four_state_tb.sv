// ---------------------------------------------------------------------------
// four_state_tb.sv : unknown control outputs of the netlist after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // Number of SRAM instances in the netlist, and of TDM frames sent
  parameter int SRAMS  = 6;
  parameter int FRAMES = 5;

  // The outputs are checked from this time after rst_n falls to the end of
  // the run. By then every asynchronous clear has acted, so the window
  // covers the reset itself and all that follows it.
  localparam real CHECK_AFTER_RESET_NS = 50.0;

  localparam real CORE_HALF_NS = 4.854;
  localparam real BCLK_HALF_NS = 61.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam int  FRAME_BITS   = 256;

  // the chip clears its memories in 1,024 core cycles after reset
  localparam real CLEAR_WAIT_NS = 15_000.0;

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic       tdm_bclk    = 1'b0;
  logic       tdm_fsync   = 1'b0;
  logic       tdm_mic_in  = 1'b0;
  logic       tdm_feed_in = 1'b0;
  wire        tdm_mic_out;
  wire        tdm_dac_out;
  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic       bypass      = 1'b0;
  logic       clk         = 1'b0;
  logic       rst_n       = 1'b1;
  logic       scan_en     = 1'b0;
  logic       test_mode   = 1'b0;
  logic [3:0] scan_in     = 4'b0000;
  wire  [3:0] scan_out;

  afc_chip dut (
    .tdm_bclk    (tdm_bclk),
    .tdm_fsync   (tdm_fsync),
    .tdm_mic_in  (tdm_mic_in),
    .tdm_feed_in (tdm_feed_in),
    .tdm_mic_out (tdm_mic_out),
    .tdm_dac_out (tdm_dac_out),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bypass      (bypass),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f us] FAIL %s", $realtime / 1000.0, message);
    end
  endfunction

  // ==========================================================================
  // SRAM start state
  // ==========================================================================
  // A checker is bound into every behavioural SRAM. Each reports whether its
  // first and last words are unknown at the start, so that a model that
  // starts from a known content cannot hide an uncleared memory.

  int srams_seen    = 0;
  int srams_unknown = 0;

  task automatic sram_start(input bit unknown);
    srams_seen++;
    if (unknown) begin
      srams_unknown++;
    end
  endtask

  initial begin
    #1.0;
    if (srams_seen != SRAMS || srams_unknown != SRAMS) begin
      fail($sformatf("%0d SRAM models expected to start unknown: %0d seen, %0d unknown",
                     SRAMS, srams_seen, srams_unknown));
    end else begin
      $display("SRAM models: %0d, every one starts unknown", srams_seen);
    end
  end

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  initial begin
    #0.731;
    forever begin
      #(CORE_HALF_NS);
      clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(BCLK_HALF_NS);
      tdm_bclk = ~tdm_bclk;
    end
  end

  bit checking   = 1'b0;
  bit reset_done = 1'b0;

  initial begin
    #2.0;
    rst_n = 1'b0;
    #(CHECK_AFTER_RESET_NS);
    checking = 1'b1;
    $display("[%0.3f us] output check opens, %0.0f ns after rst_n falls",
             $realtime / 1000.0, CHECK_AFTER_RESET_NS);
    check_outputs("at the start of the check");
    #(250.0 - CHECK_AFTER_RESET_NS);
    rst_n = 1'b1;
    $display("[%0.3f us] rst_n released", $realtime / 1000.0);
    #(CLEAR_WAIT_NS);
    reset_done = 1'b1;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  task automatic check_outputs(input string when);
    if ($isunknown({tdm_mic_out, tdm_dac_out, spi_miso, irq, scan_out})) begin
      fail($sformatf("unknown output %s: tdm_mic_out %b tdm_dac_out %b spi_miso %b irq %b scan_out %b",
                     when, tdm_mic_out, tdm_dac_out, spi_miso, irq, scan_out));
    end
  endtask

  int changes = 0;

  always @(tdm_mic_out or tdm_dac_out or spi_miso or irq or scan_out) begin
    if (checking) begin
      changes++;
      check_outputs("on a change");
    end
  end

  always @(posedge tdm_bclk or negedge tdm_bclk) begin
    if (checking) begin
      check_outputs("at a tdm_bclk edge");
    end
  end

  // ==========================================================================
  // TDM traffic
  // ==========================================================================
  // Random words in every slot. The first processed frame has a cleared
  // model, so its errors equal the microphone words, and the next frame
  // must carry them.

  logic [31:0] first_microphones [4];
  logic [31:0] received_microphones [4];
  int          frames_sent = 0;
  bit          traffic_done = 1'b0;

  initial begin : tdm_master
    logic [31:0] microphone_slots [8];
    logic [31:0] feed_slots [8];
    logic [31:0] shift_mic;
    void'($urandom(7));
    wait (reset_done);

    // one frame more than sent, to receive the last group
    for (int frame = 0; frame <= FRAMES; frame++) begin
      for (int slot = 0; slot < 8; slot++) begin
        microphone_slots[slot] = frame < FRAMES ? $urandom : 32'h0;
        feed_slots[slot]       = frame < FRAMES ? $urandom : 32'h0;
      end
      if (frame == 0) begin
        for (int slot = 0; slot < 4; slot++) begin
          first_microphones[slot] = microphone_slots[slot];
        end
      end

      for (int position = 0; position < FRAME_BITS; position++) begin
        @(negedge tdm_bclk);
        tdm_fsync   = position == 0;
        tdm_mic_in  = microphone_slots[position / 32][31 - position % 32];
        tdm_feed_in = feed_slots[position / 32][31 - position % 32];
        @(posedge tdm_bclk);
        shift_mic = {shift_mic[30:0], tdm_mic_out};
        if (frame == 1 && position % 32 == 31 && position / 32 < 4) begin
          received_microphones[position / 32] = shift_mic;
        end
      end
      frames_sent++;
    end
    traffic_done = 1'b1;
  end

  // ==========================================================================
  // SPI read of the ID register in the second frame, then irq at both
  // settings of CTRL.IRQ_POL
  // ==========================================================================

  localparam logic [31:0] CTRL_RESET = 32'h0000_000C;
  localparam logic [31:0] IRQ_POL    = 32'h0000_0100;

  logic [31:0] id_word = 'x;
  logic [2:0]  irq_levels = 'x;
  bit          spi_done = 1'b0;

  task automatic transfer(input int length, input logic [47:0] mosi_bits,
                          output logic [47:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[47];
    for (int bit_index = 1; bit_index <= length; bit_index++) begin
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      miso_bits = {miso_bits[46:0], spi_miso};
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      if (bit_index < length) begin
        spi_mosi = mosi_bits[47 - bit_index];
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4.0 * SCLK_HALF_NS);
  endtask

  initial begin : spi_master
    logic [47:0] miso_bits;
    wait (frames_sent == 1);
    transfer(48, {1'b1, 7'h00, 8'hFF, 32'h0}, miso_bits);
    id_word = miso_bits[31:0];
    $display("[%0.3f us] ID read as %08h", $realtime / 1000.0, id_word);

    // IRQ_EN is 0, so irq shows the idle level of each setting
    irq_levels[0] = irq;
    transfer(40, {1'b0, 7'h01, CTRL_RESET | IRQ_POL, 8'h00}, miso_bits);
    irq_levels[1] = irq;
    transfer(40, {1'b0, 7'h01, CTRL_RESET, 8'h00}, miso_bits);
    irq_levels[2] = irq;
    $display("[%0.3f us] irq %b with IRQ_POL 0, %b with 1, %b with 0 again",
             $realtime / 1000.0, irq_levels[0], irq_levels[1], irq_levels[2]);
    spi_done = 1'b1;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin : watchdog
    #(CLEAR_WAIT_NS + 1000.0 + real'(FRAMES + 3) * FRAME_BITS * 2.0 * BCLK_HALF_NS);
    fail("watchdog: traffic did not finish");
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $error("four_state_tb: watchdog");
    $finish;
  end

  initial begin : finish
    wait (traffic_done && spi_done);
    #1000.0;

    // the checks above must not pass on a chip that did nothing
    if (id_word[31:4] !== 28'hAFC0012) begin
      fail($sformatf("ID read as %08h, expected AFC0012 in bits 31 to 4", id_word));
    end
    if (irq_levels !== 3'b010) begin
      fail($sformatf("irq %b, %b, %b at IRQ_POL 0, 1, 0, expected 0, 1, 0", irq_levels[0],
                     irq_levels[1], irq_levels[2]));
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (received_microphones[slot] !== {first_microphones[slot][31:8], 8'h00}) begin
        fail($sformatf("frame 1 tdm_mic_out slot %0d: expected %08h, got %08h", slot,
                       {first_microphones[slot][31:8], 8'h00}, received_microphones[slot]));
      end
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS: no unknown control output from %0.0f ns after rst_n falls, %0d frames sent, %0d output changes",
               CHECK_AFTER_RESET_NS, FRAMES, changes);
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $error("four_state_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Start state of the kit's behavioural SRAMs
// ---------------------------------------------------------------------------

module four_state_sram_start #(
  parameter int WIDTH = 32
) (
  input logic [WIDTH-1:0] first_word,
  input logic [WIDTH-1:0] last_word
);

  initial begin
    #0.5;
    four_state_tb.sram_start(first_word === {WIDTH{1'bx}} && last_word === {WIDTH{1'bx}});
  end

endmodule

bind SRAM_1P_behavioral_bm_bist four_state_sram_start #(.WIDTH(P_DATA_WIDTH)) u_start (
  .first_word (memory[0]),
  .last_word  (memory[2 ** P_ADDR_WIDTH - 1])
);

bind SRAM_2P_behavioral_bm_bist four_state_sram_start #(.WIDTH(P_DATA_WIDTH)) u_start (
  .first_word (mem_arr[0]),
  .last_word  (mem_arr[P_ADDR_COUNT - 1])
);
