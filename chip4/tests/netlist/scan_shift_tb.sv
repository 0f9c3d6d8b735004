// ---------------------------------------------------------------------------
// scan_shift_tb.sv : load and unload of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_PORT and CHAIN_LENGTH, from the chain order file
  `include "scan_chains.svh"

  parameter int SEED = 1;

  // bits shifted beyond the loaded pattern
  localparam int TAIL = 32;

  // One shift cycle of 40 ns starts with clk low. scan_in changes at its
  // start and scan_out is strobed at 5 ns, before clk rises at 10 ns and
  // falls at 30 ns. A falling-edge flip-flop at the scan-in end then takes
  // its bit in the same cycle as a rising-edge first stage would, so every
  // good chain shows exactly its stitched length. One at the scan-out end
  // passes its neighbour's bit on half a cycle early and shows one less.
  localparam real CYCLE_NS  = 40.0;
  localparam real STROBE_NS = 5.0;
  localparam real RISE_NS   = 10.0;
  localparam real FALL_NS   = 30.0;

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       scan_en   = 1'b1;
  logic       test_mode = 1'b1;
  logic [3:0] scan_in   = 4'b0000;
  wire  [3:0] scan_out;
  wire        tdm_mic_out;
  wire        tdm_dac_out;
  wire        spi_miso;
  wire        irq;

  afc_chip dut (
    .tdm_bclk    (1'b0),
    .tdm_fsync   (1'b0),
    .tdm_mic_in  (1'b0),
    .tdm_feed_in (1'b0),
    .tdm_mic_out (tdm_mic_out),
    .tdm_dac_out (tdm_dac_out),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bypass      (1'b0),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each chain is loaded with a random pattern as long as its stitched
  // count and unloaded while a second pattern of the same length and a
  // tail follow it. Its first stitched-count strobes see the unknown start
  // state, and every later strobe must return the bit shifted in exactly
  // the stitched count of cycles before.

  bit   sent     [CHAINS][];
  logic observed [CHAINS][];
  int   cycles = 0;

  initial begin
    int length;
    void'($urandom(SEED));

    if (CHAINS < 1) begin
      $display("SCAN SHIFT FAIL: no chain to shift");
      $error("scan_shift_tb: no chain");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 2 * CHAIN_LENGTH[chain] + TAIL;
      sent[chain]     = new[length];
      observed[chain] = new[length];
      for (int cycle = 0; cycle < length; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
      cycles = length > cycles ? length : cycles;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < sent[chain].size()) begin
          scan_in[CHAIN_PORT[chain]] = sent[chain][cycle];
        end
      end
      #(STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < observed[chain].size()) begin
          observed[chain][cycle] = scan_out[CHAIN_PORT[chain]];
        end
      end
      #(RISE_NS - STROBE_NS);
      clk = 1'b1;
      #(FALL_NS - RISE_NS);
      clk = 1'b0;
      #(CYCLE_NS - FALL_NS);
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Lengths
  // ==========================================================================

  // Whether every strobe from cycle `delay` on returns the bit sent `delay`
  // cycles before it
  function automatic bit fits(int chain, int delay);
    for (int cycle = delay; cycle < observed[chain].size(); cycle++) begin
      if (observed[chain][cycle] !== logic'(sent[chain][cycle - delay])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    int measured;
    string text;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (fits(chain, CHAIN_LENGTH[chain])) begin
        $display("chain %0d (scan_in[%0d] to scan_out[%0d]): %0d stages, as stitched",
                 chain, CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_LENGTH[chain]);
        continue;
      end

      failures++;
      measured = -1;
      for (int delay = 0; delay <= observed[chain].size() - TAIL; delay++) begin
        if (fits(chain, delay)) begin
          measured = delay;
          break;
        end
      end
      text = measured < 0 ? "no shift of the pattern returns" : $sformatf("%0d stages", measured);
      $display("chain %0d (scan_in[%0d] to scan_out[%0d]): %s, stitched %0d",
               chain, CHAIN_PORT[chain], CHAIN_PORT[chain], text, CHAIN_LENGTH[chain]);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ from their stitched length", failures, CHAINS);
      $error("scan_shift_tb: %0d chains fail", failures);
    end
  endtask

endmodule
