// ---------------------------------------------------------------------------
// notch_bank_tb.sv : notch bank unit testbench against model vectors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module notch_bank_tb;

  localparam int LATENCY       = 29;
  localparam int RECORDS       = 8192;
  localparam int CLEAR_BEFORE  = 1;
  localparam int CLEAR_DURING  = 2;
  localparam int END           = 3;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real   period_ns = 9.708;
  int    seed      = 1;
  string vectors   = "build/chip4/unit_fwd/notch_bank.hex";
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
  logic signed [23:0] feed = '0;
  logic        [3:0]  notch_en = '0;
  logic        [71:0] notch_c = '0;
  logic        [63:0] notch_rho = '0;
  logic               done;
  logic signed [23:0] result;

  notch_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (start),
    .feed      (feed),
    .notch_en  (notch_en),
    .notch_c   (notch_c),
    .notch_rho (notch_rho),
    .done      (done),
    .result    (result)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int errors      = 0;
  int start_cycle = 0;
  int done_count  = 0;
  int latency     = 0;

  always @(posedge clk) begin
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_count <= done_count + 1;
      latency    <= cycle - start_cycle;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic scramble();
    feed      = 24'($urandom);
    notch_en  = 4'($urandom);
    notch_c   = {$urandom, $urandom, $urandom};
    notch_rho = {$urandom, $urandom};
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  logic [191:0] records [RECORDS];
  logic [191:0] record;
  int           control;
  int           frames = 0;
  int           waited;
  int           first_done;
  logic signed [23:0] expected;

  initial begin
    void'($urandom(seed));
    $readmemh(vectors, records);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0 || result !== 24'sd0) begin
      fail("outputs not at rest after reset");
    end

    for (int frame = 0; frame < RECORDS; frame++) begin
      record  = records[frame];
      control = int'(record[189:188]);
      if (control == END) begin
        break;
      end
      frames++;

      // settings and input
      feed      = record[23:0];
      notch_en  = record[27:24];
      notch_c   = record[99:28];
      notch_rho = record[163:100];
      expected  = record[187:164];

      if (control == CLEAR_BEFORE) begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        if (result !== 24'sd0) begin
          fail("result not cleared");
        end
      end

      first_done = done_count;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // The enables and the notch 3 coefficient are taken at start, so a
      // change after it waits for the next frame.
      if ($urandom_range(1) == 1) begin
        notch_en       = 4'($urandom);
        notch_c[71:54] = 18'($urandom);
      end

      if (control == CLEAR_DURING) begin
        repeat (1 + $urandom_range(LATENCY - 3)) @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);
        if (done_count != first_done) begin
          fail($sformatf("frame %0d: done after a clear", frame));
        end
        if (result !== 24'sd0) begin
          fail($sformatf("frame %0d: result %0d after a clear", frame, result));
        end
        continue;
      end

      // done, within a watchdog
      waited = 0;
      while (done_count == first_done && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (done_count == first_done) begin
        fail($sformatf("frame %0d: no done", frame));
        break;
      end
      if (latency != LATENCY) begin
        fail($sformatf("frame %0d: latency %0d, expected %0d", frame, latency, LATENCY));
      end
      if (result !== expected) begin
        fail($sformatf("frame %0d: result %0d, model %0d", frame, result, expected));
      end

      // The unit must not read its inputs after done, and done is one cycle.
      scramble();
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (done !== 1'b0) begin
          fail("done longer than one cycle");
        end
      end
      if (result !== expected) begin
        fail($sformatf("frame %0d: result not held", frame));
      end
      if (done_count != first_done + 1) begin
        fail($sformatf("frame %0d: %0d done pulses", frame, done_count - first_done));
      end
    end

    $display("notch_bank_tb: %0d frames, %0d errors", frames, errors);
    if (frames < 100) begin
      fail("too few vectors");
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
