// ---------------------------------------------------------------------------
// sequencer_tb.sv : frame schedule testbench with the core datapath units
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module sequencer_tb #(
  parameter int LANES = 4
);

  localparam int MODELS      = (LANES == 2) ? 2 : 1;
  localparam int RECORD_BITS = 256;
  localparam int MAX_EVENTS  = 200;
  localparam int FRAME       = 3218;

  localparam logic [3:0] EVENT_FRAME         = 4'd0;
  localparam logic [3:0] EVENT_OVERRUN       = 4'd1;
  localparam logic [3:0] EVENT_TDM_RESET     = 4'd2;
  localparam logic [3:0] EVENT_FRAME_CLEAR   = 4'd3;
  localparam logic [3:0] EVENT_CLEAR_TICK    = 4'd4;
  localparam logic [3:0] EVENT_BYPASS_ON     = 4'd5;
  localparam logic [3:0] EVENT_BYPASS_FRAME  = 4'd6;
  localparam logic [3:0] EVENT_BYPASS_OFF    = 4'd7;
  localparam logic [3:0] EVENT_BYPASS_CLEAR  = 4'd8;
  localparam logic [3:0] EVENT_END           = 4'd15;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real   period_ns = 9.708;
  int    seed = 1;
  string vectors = "build/chip4/unit_seq/sequencer_vectors_4.hex";
  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  int    cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Stand-ins for the interfaces and registers (reset values)
  // ==========================================================================

  logic               tick_level = 1'b0;
  logic               tdm_reset = 1'b0;
  logic               bypass = 1'b0;
  logic               clear_request = 1'b0;
  logic        [95:0] mic_words = '0;
  logic        [23:0] feed_word = '0;

  localparam logic [63:0] MU        = {4{16'h0ccd}};
  localparam logic [31:0] DELTA     = 32'h0002_0000;
  localparam logic [7:0]  SHIFT     = 8'h50;
  localparam logic [71:0] NOTCH_C   = '0;
  localparam logic [63:0] NOTCH_RHO = {16'hf852, 48'd0};

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                clear;
  logic                mem_clear;
  logic        [9:0]   clear_addr;
  logic        [95:0]  filter_out;
  logic        [95:0]  errors;
  logic                notch_start;
  logic signed [23:0]  feed_sample;
  logic                notch_done;
  logic signed [23:0]  notch_result;
  logic                shifter_start;
  logic                shifter_done;
  logic signed [23:0]  x_new;
  logic                howl_start;
  logic                howl_done;
  logic                step_start;
  logic        [4:0]   sweep_phase;
  logic                powers_valid;
  logic                step_ready;
  logic                step_busy;
  logic                read_valid;
  logic        [10:0]  read_tap;
  logic                history_done;
  logic [LANES-1:0]    lane_done;
  logic                handover;
  logic        [95:0]  transmit_mic;
  logic        [23:0]  transmit_dac;
  logic                frame_end;
  logic        [15:0]  frame_cycles;
  logic                overrun_event;
  logic                sweep_valid;
  logic        [10:0]  sweep_tap;
  logic signed [23:0]  sample_filt;
  logic signed [23:0]  sample_upd;
  logic [LANES*24-1:0] step;
  logic                notch3_en;
  logic signed [17:0]  notch3_c;

  sequencer #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tick_level     (tick_level),
    .tdm_reset      (tdm_reset),
    .bypass         (bypass),
    .clear_request  (clear_request),
    .mic_words      (mic_words),
    .feed_word      (feed_word),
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
    .howl_start     (howl_start),
    .howl_done      (howl_done),
    .step_start     (step_start),
    .sweep_phase    (sweep_phase),
    .powers_valid   (powers_valid),
    .step_ready     (step_ready),
    .step_busy      (step_busy),
    .read_valid     (read_valid),
    .read_tap       (read_tap),
    .history_done   (history_done),
    .lane_done      (lane_done),
    .handover       (handover),
    .handover_ready (1'b1),
    .transmit_mic   (transmit_mic),
    .transmit_dac   (transmit_dac),
    .frame_end      (frame_end),
    .frame_cycles   (frame_cycles),
    .overrun_event  (overrun_event)
  );

  notch_bank u_notch_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (notch_start),
    .feed      (feed_sample),
    .notch_en  ({notch3_en, 3'b000}),
    .notch_c   ({notch3_c, NOTCH_C[53:0]}),
    .notch_rho (NOTCH_RHO),
    .done      (notch_done),
    .result    (notch_result)
  );

  shifter u_shifter (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (shifter_start),
    .sample        (notch_result),
    .shift_en      (1'b1),
    .shift_setting (SHIFT),
    .done          (shifter_done),
    .x_new         (x_new)
  );

  howl_detect u_howl_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (howl_start),
    .x_new         (x_new),
    .errors        (errors),
    .howl_en       (1'b1),
    .howl_on       (24'h20_0000),
    .howl_off      (24'h08_0000),
    .howl_step     (8'h10),
    .anf_rho       (16'hf852),
    .notch3_en_reg (1'b0),
    .notch3_c_reg  (18'sd0),
    .notch3_en     (notch3_en),
    .notch3_c      (notch3_c),
    .engage_event  (),
    .release_event (),
    .engaged       (),
    .frozen_c      (),
    .anf_coef      (),
    .done          (howl_done)
  );

  history #(.LANES(LANES)) u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .mem_clear   (mem_clear),
    .clear_addr  (clear_addr),
    .read_valid  (read_valid),
    .read_tap    (read_tap),
    .x_new       (x_new),
    .sweep_valid (sweep_valid),
    .sweep_tap   (sweep_tap),
    .sample_filt (sample_filt),
    .sample_upd  (sample_upd),
    .done        (history_done)
  );

  step_unit #(.LANES(LANES)) u_step_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (step_start),
    .sweep_phase  (sweep_phase),
    .powers_valid (powers_valid),
    .errors       (errors),
    .mu           (MU),
    .delta        (DELTA),
    .x_new        (x_new),
    .read_valid   (read_valid),
    .read_tap     (read_tap),
    .sample_upd   (sample_upd),
    .ready        (step_ready),
    .busy         (step_busy),
    .step         (step)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [23:0] y0;
    logic signed [23:0] y1;

    lane #(.MODELS(MODELS)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .mem_clear   (mem_clear),
      .clear_addr  (clear_addr),
      .sweep_valid (sweep_valid),
      .sweep_tap   (sweep_tap),
      .sample_filt (sample_filt),
      .sample_upd  (sample_upd),
      .step        (step[24 * l +: 24]),
      .y0          (y0),
      .y1          (y1),
      .sweep_done  (lane_done[l])
    );

    if (MODELS == 2) begin : g_two_models
      assign filter_out[48 * l +: 24]      = y0;
      assign filter_out[48 * l + 24 +: 24] = y1;
    end else begin : g_one_model
      assign filter_out[24 * l +: 24] = y0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int           errors_seen = 0;
  logic [119:0] expected_groups [$];
  int           handovers = 0;
  int           frame_ends = 0;
  int           overruns = 0;
  int           largest = 0;

  task automatic fail(input string message);
    errors_seen++;
    if (errors_seen <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // transmit groups in the order that the model hands them over
  always @(posedge clk) begin
    if (rst_n && handover) begin
      handovers++;
      if (expected_groups.size() == 0) begin
        fail("handover without an expected group");
      end else if ({transmit_dac, transmit_mic} !== expected_groups[0]) begin
        fail($sformatf("group %h, model %h", {transmit_dac, transmit_mic}, expected_groups[0]));
        void'(expected_groups.pop_front());
      end else begin
        void'(expected_groups.pop_front());
      end
    end
    if (rst_n && overrun_event) begin
      overruns++;
    end
  end

  // control outputs of the sequencer, history and step unit are known after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({clear, mem_clear, clear_addr, notch_start, shifter_start, howl_start,
                             step_start, read_valid, handover, frame_end, overrun_event,
                             sweep_valid, history_done, step_ready, step_busy})) begin
      fail("unknown control output");
    end
  end

  // clear sweeps: one clear cycle, then 1,024 writes in address order
  int clear_run = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (mem_clear) begin
        if (clear_run < 0) begin
          fail("clear sweep without a clear before it");
        end else if (clear_addr != 10'(clear_run)) begin
          fail($sformatf("clear address %0d, expected %0d", clear_addr, clear_run));
        end
        clear_run++;
      end else if (clear_run > 0) begin
        if (clear_run != 1024) begin
          fail($sformatf("clear sweep of %0d words", clear_run));
        end
        clear_run = -1;
      end
      if (clear && !bypass) begin
        clear_run = 0;
      end
    end
  end

  // schedule in cycles after the synchronized tick
  int tick_cycle;
  int at_notch;
  int at_handover;
  int at_sweep_start;
  int at_sweep_end;
  int at_history;
  int at_lanes;
  int at_end;
  bit report;
  logic [LANES-1:0] lanes_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.take) begin
        tick_cycle = cycle;
        lanes_seen = '0;
      end
      lanes_seen = lanes_seen | lane_done;
      if (notch_start) begin
        at_notch = cycle - tick_cycle;
      end
      if (handover && dut.state == 3'd3) begin
        at_handover = cycle - tick_cycle;
      end
      if (read_valid && read_tap == 11'd0) begin
        at_sweep_start = cycle - tick_cycle;
      end
      if (read_valid && read_tap == 11'd2047) begin
        at_sweep_end = cycle - tick_cycle;
      end
      if (history_done) begin
        at_history = cycle - tick_cycle;
      end
      if (lane_done[0]) begin
        at_lanes = cycle - tick_cycle;
      end
      if (frame_end) begin
        frame_ends++;
        at_end = cycle - tick_cycle;
        if (lanes_seen != '1) begin
          fail("frame ended before every lane was done");
        end
        if (int'(frame_cycles) != at_end) begin
          fail($sformatf("frame_cycles %0d, frame_end %0d cycles after the tick", frame_cycles, at_end));
        end
        if (int'(frame_cycles) > largest) begin
          largest = int'(frame_cycles);
        end
        if (report) begin
          $display("sweep %0d: notch start %0d, handover %0d, sweep %0d to %0d, history write %0d, lanes %0d, end %0d",
                   (int'(sweep_phase) + 31) % 32, at_notch, at_handover, at_sweep_start, at_sweep_end,
                   at_history, at_lanes, at_end);
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [RECORD_BITS-1:0] records [MAX_EVENTS];
  logic [RECORD_BITS-1:0] current;
  int                     expected_ends = 0;
  int                     expected_overruns = 0;
  int                     sweep = 0;

  task automatic toggle_tick();
    tick_level <= !tick_level;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_words();
    mic_words <= current[99:4];
    feed_word <= current[123:100];
  endtask

  initial begin
    logic [3:0] kind;

    $readmemh(vectors, records);
    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(1100);

    for (int e = 0; e < MAX_EVENTS; e++) begin
      current = records[e];
      kind = current[3:0];
      if (kind === EVENT_END) begin
        break;
      end
      report = (sweep < 2) || (sweep % 32 <= 2 && sweep > 30);
      case (kind)
        EVENT_FRAME, EVENT_OVERRUN: begin
          set_words();
          expected_groups.push_back(current[243:124]);
          expected_ends++;
          @(negedge clk);
          toggle_tick();
          if (kind == EVENT_OVERRUN) begin
            wait_cycles(600);
            toggle_tick();
            expected_overruns++;
            wait_cycles(FRAME - 600);
          end else begin
            wait_cycles(FRAME);
          end
          sweep++;
        end
        EVENT_TDM_RESET: begin
          tdm_reset <= 1'b1;
          wait_cycles(20);
          toggle_tick();
          wait_cycles(200);
          tdm_reset <= 1'b0;
          wait_cycles(FRAME - 220);
        end
        EVENT_FRAME_CLEAR: begin
          set_words();
          expected_groups.push_back(current[243:124]);
          expected_groups.push_back('0);
          @(negedge clk);
          toggle_tick();
          wait_cycles(1000);
          clear_request <= 1'b1;
          @(negedge clk);
          clear_request <= 1'b0;
          wait_cycles(FRAME);
          sweep = 0;
        end
        EVENT_CLEAR_TICK, EVENT_BYPASS_CLEAR: begin
          set_words();
          expected_groups.push_back('0);
          @(negedge clk);
          toggle_tick();
          clear_request <= 1'b1;
          @(negedge clk);
          clear_request <= 1'b0;
          wait_cycles(FRAME);
          sweep = 0;
        end
        EVENT_BYPASS_ON, EVENT_BYPASS_OFF: begin
          expected_groups.push_back('0);
          bypass <= (kind == EVENT_BYPASS_ON);
          wait_cycles(1100);
          sweep = 0;
        end
        EVENT_BYPASS_FRAME: begin
          set_words();
          expected_groups.push_back(current[243:124]);
          @(negedge clk);
          toggle_tick();
          wait_cycles(FRAME);
        end
        default: begin
          fail($sformatf("unknown event %0d", kind));
        end
      endcase
    end
    wait_cycles(100);

    if (expected_groups.size() != 0) begin
      fail($sformatf("%0d groups not handed over", expected_groups.size()));
    end
    if (frame_ends != expected_ends) begin
      fail($sformatf("%0d frames ended, expected %0d", frame_ends, expected_ends));
    end
    if (overruns != expected_overruns) begin
      fail($sformatf("%0d overruns, expected %0d", overruns, expected_overruns));
    end
    $display("%0d handovers, %0d frames, largest busy time %0d cycles", handovers, frame_ends, largest);
    $display("FIGURE frame_cycles %0d", largest);
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors_seen);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
