// ---------------------------------------------------------------------------
// afc_core.sv : core of the canceller, all units
// ---------------------------------------------------------------------------

module afc_core #(
  parameter int LANES = 4           // 4, or 2 with two models a lane
) (
  // core clock, reset and test
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // TDM
  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic       tdm_mic_in,
  input  logic       tdm_feed_in,
  output logic       tdm_mic_out,
  output logic       tdm_dac_out,

  // SPI, interrupt and strap
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       bypass
);

  localparam int MODELS = (LANES == 2) ? 2 : 1;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // clocks and resets
  logic                    bclk;
  logic                    sclk;
  logic                    clk_rst_n;
  logic                    bclk_rst_n;
  logic                    bypass_sync;

  // TDM interface
  logic                    tick_level;
  logic [95:0]             rx_mic;
  logic [23:0]             rx_feed;

  // register access
  logic                    write_valid;
  logic [6:0]              access_addr;
  logic [31:0]             write_data;
  logic [31:0]             read_data;

  // configuration
  logic                    clear_request;
  logic                    tdm_reset;
  logic                    howl_en;
  logic                    shift_en;
  logic [3:0]              notch_en;
  logic [63:0]             mu;
  logic [31:0]             delta;
  logic [7:0]              shift_setting;
  logic [23:0]             howl_on;
  logic [23:0]             howl_off;
  logic [7:0]              howl_step;
  logic [15:0]             anf_rho;
  logic [71:0]             notch_c;
  logic [63:0]             notch_rho;

  // sequencer
  logic                    clear;
  logic                    mem_clear;
  logic [9:0]              clear_addr;
  logic [95:0]             filter_out;
  logic [95:0]             errors;
  logic                    notch_start;
  logic signed [23:0]      feed_sample;
  logic                    shifter_start;
  logic                    howl_start;
  logic                    step_start;
  logic [4:0]              sweep_phase;
  logic                    powers_valid;
  logic                    read_stage_valid;
  logic [10:0]             read_tap;
  logic                    handover;
  logic                    handover_ready;
  logic [95:0]             transmit_mic;
  logic [23:0]             transmit_dac;
  logic                    frame_end;
  logic [15:0]             frame_cycles;
  logic                    overrun_event;
  logic                    saturated;

  // forward path and detector
  logic [3:0]              notch_en_used;
  logic [71:0]             notch_c_used;
  logic                    notch_done;
  logic signed [23:0]      notch_result;
  logic                    shifter_done;
  logic signed [23:0]      x_new;
  logic                    x_clamped;
  logic                    notch3_en;
  logic signed [17:0]      notch3_c;
  logic                    engage_event;
  logic                    release_event;
  logic                    engaged;
  logic signed [17:0]      frozen_c;
  logic signed [17:0]      anf_coef;
  logic                    howl_done;

  // history and step factors
  logic                    sweep_valid;
  logic [10:0]             sweep_tap;
  logic signed [23:0]      sample_filt;
  logic signed [23:0]      sample_upd;
  logic                    history_done;
  logic                    step_ready;
  logic                    step_busy;
  logic [LANES*24-1:0]     step;

  // lanes
  logic [LANES-1:0]        lane_done;
  logic                    lane_sweep_q;
  logic                    lane_clear_tail_q;
  logic                    lane_enable;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // In test mode every flip-flop is clocked from the core clock pad
  clock_mux u_bclk_mux (
    .func_clk  (tdm_bclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (bclk)
  );

  clock_mux u_sclk_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (sclk)
  );

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .reset_n   (clk_rst_n)
  );

  reset_sync u_bclk_reset (
    .clk       (bclk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .reset_n   (bclk_rst_n)
  );

  sync2 u_bypass_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (bypass),
    .q     (bypass_sync)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // The chains are stitched after placement, which drives these outputs
  assign scan_out = 4'd0;

  // ==========================================================================
  // Interfaces and registers
  // ==========================================================================

  tdm_if u_tdm_if (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .tdm_reset   (tdm_reset),
    .tick_level  (tick_level),
    .rx_mic      (rx_mic),
    .rx_feed     (rx_feed),
    .tx_load     (handover),
    .tx_mic      (transmit_mic),
    .tx_dac      (transmit_dac),
    .tx_ready    (handover_ready),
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

  spi_if u_spi_if (
    .sclk        (sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .write_valid (write_valid),
    .access_addr (access_addr),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .write_valid   (write_valid),
    .access_addr   (access_addr),
    .write_data    (write_data),
    .read_data     (read_data),
    .clear_request (clear_request),
    .tdm_reset     (tdm_reset),
    .howl_en       (howl_en),
    .shift_en      (shift_en),
    .notch_en      (notch_en),
    .mu            (mu),
    .delta         (delta),
    .shift_setting (shift_setting),
    .howl_on       (howl_on),
    .howl_off      (howl_off),
    .howl_step     (howl_step),
    .anf_rho       (anf_rho),
    .notch_c       (notch_c),
    .notch_rho     (notch_rho),
    .frame_end     (frame_end),
    .frame_cycles  (frame_cycles),
    .overrun       (overrun_event),
    .saturated     (saturated),
    .engage_event  (engage_event),
    .release_event (release_event),
    .engaged       (engaged),
    .frozen_c      (frozen_c),
    .anf_coef      (anf_coef),
    .irq           (irq)
  );

  // ==========================================================================
  // Frame schedule
  // ==========================================================================

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .tick_level     (tick_level),
    .tdm_reset      (tdm_reset),
    .bypass         (bypass_sync),
    .clear_request  (clear_request),
    .mic_words      (rx_mic),
    .feed_word      (rx_feed),
    .clear          (clear),
    .mem_clear      (mem_clear),
    .clear_addr     (clear_addr),
    .filter_out     (filter_out),
    .errors         (errors),
    .notch_start    (notch_start),
    .feed_sample    (feed_sample),
    .notch_done     (notch_done),
    .shifter_start  (shifter_start),
    .shifter_done   (shifter_done),
    .x_new          (x_new),
    .x_clamped      (x_clamped),
    .howl_start     (howl_start),
    .howl_done      (howl_done),
    .step_start     (step_start),
    .sweep_phase    (sweep_phase),
    .powers_valid   (powers_valid),
    .step_ready     (step_ready),
    .step_busy      (step_busy),
    .read_valid     (read_stage_valid),
    .read_tap       (read_tap),
    .history_done   (history_done),
    .lane_done      (lane_done),
    .handover       (handover),
    .handover_ready (handover_ready),
    .transmit_mic   (transmit_mic),
    .transmit_dac   (transmit_dac),
    .saturated      (saturated),
    .frame_end      (frame_end),
    .frame_cycles   (frame_cycles),
    .overrun_event  (overrun_event)
  );

  // ==========================================================================
  // Forward path and detector
  // ==========================================================================

  // the detector owns notch 3 while it is enabled
  assign notch_en_used = {notch3_en, notch_en[2:0]};
  assign notch_c_used  = {notch3_c, notch_c[53:0]};

  notch_bank u_notch_bank (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .clear     (clear),
    .start     (notch_start),
    .feed      (feed_sample),
    .notch_en  (notch_en_used),
    .notch_c   (notch_c_used),
    .notch_rho (notch_rho),
    .done      (notch_done),
    .result    (notch_result)
  );

  shifter u_shifter (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clear         (clear),
    .start         (shifter_start),
    .sample        (notch_result),
    .shift_en      (shift_en),
    .shift_setting (shift_setting),
    .done          (shifter_done),
    .x_new         (x_new),
    .x_clamped     (x_clamped)
  );

  howl_detect u_howl_detect (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clear         (clear),
    .start         (howl_start),
    .x_new         (x_new),
    .errors        (errors),
    .howl_en       (howl_en),
    .howl_on       (howl_on),
    .howl_off      (howl_off),
    .howl_step     (howl_step),
    .anf_rho       (anf_rho),
    .notch3_en_reg (notch_en[3]),
    .notch3_c_reg  (notch_c[71:54]),
    .notch3_en     (notch3_en),
    .notch3_c      (notch3_c),
    .engage_event  (engage_event),
    .release_event (release_event),
    .engaged       (engaged),
    .frozen_c      (frozen_c),
    .anf_coef      (anf_coef),
    .done          (howl_done)
  );

  // ==========================================================================
  // History and step factors
  // ==========================================================================

  history #(
    .LANES (LANES)
  ) u_history (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear       (clear),
    .mem_clear   (mem_clear),
    .clear_addr  (clear_addr),
    .read_valid  (read_stage_valid),
    .read_tap    (read_tap),
    .x_new       (x_new),
    .sweep_valid (sweep_valid),
    .sweep_tap   (sweep_tap),
    .sample_filt (sample_filt),
    .sample_upd  (sample_upd),
    .done        (history_done)
  );

  step_unit #(
    .LANES (LANES)
  ) u_step_unit (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .clear        (clear),
    .start        (step_start),
    .sweep_phase  (sweep_phase),
    .powers_valid (powers_valid),
    .errors       (errors),
    .mu           (mu),
    .delta        (delta),
    .x_new        (x_new),
    .read_valid   (read_stage_valid),
    .read_tap     (read_tap),
    .sample_upd   (sample_upd),
    .ready        (step_ready),
    .busy         (step_busy),
    .step         (step)
  );

  // ==========================================================================
  // Lane clock enable
  // ==========================================================================

  // The lanes are clocked for a clear, a clear sweep and a filter sweep. The
  // sweep window opens with the first read and closes one cycle after the
  // lanes report done, and a clear sweep keeps the clock one cycle longer,
  // so that the done pulse and the last clear write are taken before the
  // clock stops.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      lane_sweep_q      <= 1'b0;
      lane_clear_tail_q <= 1'b0;
    end else begin
      if (read_stage_valid) begin
        lane_sweep_q <= 1'b1;
      end else if (clear || &lane_done) begin
        lane_sweep_q <= 1'b0;
      end
      lane_clear_tail_q <= mem_clear;
    end
  end

  assign lane_enable = clear | mem_clear | lane_clear_tail_q | read_stage_valid | lane_sweep_q;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic               lane_clk;
    logic signed [23:0] y0;
    logic signed [23:0] y1;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    lane #(
      .MODELS (MODELS)
    ) u_lane (
      .clk         (lane_clk),
      .rst_n       (clk_rst_n),
      .clear       (clear),
      .mem_clear   (mem_clear),
      .clear_addr  (clear_addr),
      .sweep_valid (sweep_valid),
      .sweep_tap   (sweep_tap),
      .sample_filt (sample_filt),
      .sample_upd  (sample_upd),
      .step        (step[24*l +: 24]),
      .y0          (y0),
      .y1          (y1),
      .sweep_done  (lane_done[l])
    );

    // with two lanes, lane l serves microphones 2l and 2l + 1
    if (MODELS == 2) begin : g_two_models
      assign filter_out[48*l +: 24]      = y0;
      assign filter_out[48*l + 24 +: 24] = y1;
    end else begin : g_one_model
      assign filter_out[24*l +: 24] = y0;
    end
  end

endmodule
