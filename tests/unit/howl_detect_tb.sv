// ---------------------------------------------------------------------------
// howl_detect_tb.sv : howling detector unit testbench against model vectors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module howl_detect_tb;

  localparam int LATENCY       = 17;
  localparam int RECORDS       = 8192;
  localparam int CLEAR_BEFORE  = 1;
  localparam int CLEAR_DURING  = 2;
  localparam int END           = 3;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real   period_ns = 9.708;
  int    seed      = 1;
  string vectors   = "build/unit_fwd/howl_detect.hex";
  logic  clk       = 1'b0;
  logic  rst_n     = 1'b0;
  int    cycle     = 0;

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
  // Unit under test
  // ==========================================================================

  logic               clear = 1'b0;
  logic               start = 1'b0;
  logic signed [23:0] x_new = '0;
  logic        [95:0] error_words = '0;
  logic               howl_en = 1'b0;
  logic        [23:0] howl_on = '0;
  logic        [23:0] howl_off = '0;
  logic        [7:0]  howl_step = '0;
  logic        [15:0] anf_rho = '0;
  logic               notch3_en_reg = 1'b0;
  logic signed [17:0] notch3_c_reg = '0;
  logic               notch3_en;
  logic signed [17:0] notch3_c;
  logic               engage_event;
  logic               release_event;
  logic               engaged;
  logic signed [17:0] frozen_c;
  logic signed [17:0] anf_coef;
  logic               done;

  howl_detect dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (start),
    .x_new         (x_new),
    .errors        (error_words),
    .howl_en       (howl_en),
    .howl_on       (howl_on),
    .howl_off      (howl_off),
    .howl_step     (howl_step),
    .anf_rho       (anf_rho),
    .notch3_en_reg (notch3_en_reg),
    .notch3_c_reg  (notch3_c_reg),
    .notch3_en     (notch3_en),
    .notch3_c      (notch3_c),
    .engage_event  (engage_event),
    .release_event (release_event),
    .engaged       (engaged),
    .frozen_c      (frozen_c),
    .anf_coef      (anf_coef),
    .done          (done)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int errors        = 0;
  int start_cycle   = 0;
  int done_count    = 0;
  int engage_count  = 0;
  int release_count = 0;
  int latency       = 0;

  always @(posedge clk) begin
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_count <= done_count + 1;
      latency    <= cycle - start_cycle;
    end
    if (engage_event) begin
      engage_count <= engage_count + 1;
    end
    if (release_event) begin
      release_count <= release_count + 1;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic scramble();
    x_new       = 24'($urandom);
    error_words = {$urandom, $urandom, $urandom};
    howl_on     = 24'($urandom);
    howl_off    = 24'($urandom);
    howl_step   = 8'($urandom);
    anf_rho     = 16'($urandom);
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================

  logic [339:0]       records [RECORDS];
  logic [339:0]       record;
  int                 control;
  logic               expected_notch3_en;
  logic signed [17:0] expected_notch3_c;
  logic               expected_engage;
  logic               expected_release;
  logic               expected_engaged;
  logic signed [17:0] expected_frozen;
  logic signed [17:0] expected_coefficient;
  logic signed [33:0] expected_q1;
  logic signed [33:0] expected_q2;

  task automatic check_state(int frame);
    if (notch3_en !== expected_notch3_en || notch3_c !== expected_notch3_c) begin
      fail($sformatf("frame %0d: notch 3 %0d %0d, model %0d %0d", frame,
                     notch3_en, notch3_c, expected_notch3_en, expected_notch3_c));
    end
    if (engaged !== expected_engaged || frozen_c !== expected_frozen) begin
      fail($sformatf("frame %0d: engaged %0d frozen %0d, model %0d %0d", frame,
                     engaged, frozen_c, expected_engaged, expected_frozen));
    end
    if (anf_coef !== expected_coefficient) begin
      fail($sformatf("frame %0d: coefficient %0d, model %0d", frame, anf_coef, expected_coefficient));
    end

    // The notch state is read inside the unit, because a clamp of q0 shows
    // at the coefficient only some frames later.
    if (dut.q1 !== expected_q1 || dut.q2 !== expected_q2) begin
      fail($sformatf("frame %0d: q1 %0d q2 %0d, model %0d %0d", frame, dut.q1, dut.q2,
                     expected_q1, expected_q2));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int frames = 0;
  int engages = 0;
  int releases = 0;
  int waited;
  int first_done;
  int first_engage;
  int first_release;

  initial begin
    void'($urandom(seed));
    $readmemh(vectors, records);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0 || engaged !== 1'b0 || engage_event !== 1'b0 || release_event !== 1'b0) begin
      fail("outputs not at rest after reset");
    end

    for (int frame = 0; frame < RECORDS; frame++) begin
      record  = records[frame];
      control = int'(record[213:212]);
      if (control == END) begin
        break;
      end
      frames++;

      // settings and input
      x_new                = record[23:0];
      error_words          = record[119:24];
      howl_en              = record[120];
      howl_on              = record[144:121];
      howl_off             = record[168:145];
      howl_step            = record[176:169];
      anf_rho              = record[192:177];
      notch3_en_reg        = record[193];
      notch3_c_reg         = record[211:194];
      expected_notch3_en   = record[214];
      expected_notch3_c    = record[232:215];
      expected_engage      = record[233];
      expected_release     = record[234];
      expected_engaged     = record[235];
      expected_frozen      = record[253:236];
      expected_coefficient = record[271:254];
      expected_q1          = record[305:272];
      expected_q2          = record[339:306];

      if (control == CLEAR_BEFORE) begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        if (engaged !== 1'b0 || frozen_c !== 18'sd0 || anf_coef !== 18'sd0) begin
          fail("state not cleared");
        end
      end

      first_done    = done_count;
      first_engage  = engage_count;
      first_release = release_count;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // The enable is taken at start, so a change after it waits for the
      // next frame. It is restored before the notch 3 outputs are checked.
      if ($urandom_range(1) == 1) begin
        howl_en = !howl_en;
      end

      if (control == CLEAR_DURING) begin
        repeat (1 + $urandom_range(LATENCY - 3)) @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);
        howl_en = record[120];
        #(period_ns / 4.0);
        if (done_count != first_done || engage_count != first_engage || release_count != first_release) begin
          fail($sformatf("frame %0d: pulses after a clear", frame));
        end
        check_state(frame);
        continue;
      end

      // done, within a watchdog
      waited = 0;
      while (done_count == first_done && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      howl_en = record[120];
      #(period_ns / 4.0);
      if (done_count == first_done) begin
        fail($sformatf("frame %0d: no done", frame));
        break;
      end
      if (latency != LATENCY) begin
        fail($sformatf("frame %0d: latency %0d, expected %0d", frame, latency, LATENCY));
      end
      if (engage_count - first_engage != int'(expected_engage)) begin
        fail($sformatf("frame %0d: %0d engage pulses, model %0d", frame,
                       engage_count - first_engage, expected_engage));
      end
      if (release_count - first_release != int'(expected_release)) begin
        fail($sformatf("frame %0d: %0d release pulses, model %0d", frame,
                       release_count - first_release, expected_release));
      end
      engages  += int'(expected_engage);
      releases += int'(expected_release);
      check_state(frame);

      // The unit must not read its inputs after done, and pulses are one
      // cycle long.
      scramble();
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (done !== 1'b0 || engage_event !== 1'b0 || release_event !== 1'b0) begin
          fail("pulse longer than one cycle");
        end
      end
      check_state(frame);
      if (done_count != first_done + 1) begin
        fail($sformatf("frame %0d: %0d done pulses", frame, done_count - first_done));
      end
    end

    $display("howl_detect_tb: %0d frames, %0d engages, %0d releases, %0d errors",
             frames, engages, releases, errors);
    if (frames < 100 || engages == 0 || releases == 0) begin
      fail("vectors too weak");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
