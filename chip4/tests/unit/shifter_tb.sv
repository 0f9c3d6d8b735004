// ---------------------------------------------------------------------------
// shifter_tb.sv : shifter unit testbench against model vectors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module shifter_tb;

  localparam int LATENCY       = 45;
  localparam int CLEAR_CYCLES  = 70;
  localparam int RECORDS       = 8192;
  localparam int CLEAR_BEFORE  = 1;
  localparam int CLEAR_DURING  = 2;
  localparam int END           = 3;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real   period_ns = 9.708;
  int    seed      = 1;
  string vectors   = "build/chip4/unit_fwd/shifter.hex";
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
  logic signed [23:0] sample = '0;
  logic               shift_en = 1'b0;
  logic        [7:0]  shift_setting = '0;
  logic               done;
  logic signed [23:0] x_new;

  shifter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (start),
    .sample        (sample),
    .shift_en      (shift_en),
    .shift_setting (shift_setting),
    .done          (done),
    .x_new         (x_new)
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
    sample        = 24'($urandom);
    shift_en      = 1'($urandom);
    shift_setting = 8'($urandom);
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (CLEAR_CYCLES) @(negedge clk);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  logic [63:0]        records [RECORDS];
  logic [63:0]        record;
  int                 control;
  int                 frames = 0;
  int                 waited;
  int                 first_done;
  logic signed [23:0] expected;

  initial begin
    void'($urandom(seed));
    $readmemh(vectors, records);

    // The reset alone clears the delay line.
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    if (done !== 1'b0 || x_new !== 24'sd0) begin
      fail("outputs not at rest after reset");
    end

    for (int frame = 0; frame < RECORDS; frame++) begin
      record  = records[frame];
      control = int'(record[58:57]);
      if (control == END) begin
        break;
      end
      frames++;

      // settings and input
      sample        = record[23:0];
      shift_en      = record[24];
      shift_setting = record[32:25];
      expected      = record[56:33];

      if (control == CLEAR_BEFORE) begin
        pulse_clear();
        if (x_new !== 24'sd0) begin
          fail("x_new not cleared");
        end
      end

      first_done = done_count;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // The enable is taken at start, so a change after it waits for the
      // next frame.
      if ($urandom_range(1) == 1) begin
        shift_en = !shift_en;
      end

      if (control == CLEAR_DURING) begin
        repeat (1 + $urandom_range(LATENCY - 3)) @(negedge clk);
        pulse_clear();
        if (done_count != first_done) begin
          fail($sformatf("frame %0d: done after a clear", frame));
        end
        if (x_new !== 24'sd0) begin
          fail($sformatf("frame %0d: x_new %0d after a clear", frame, x_new));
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
      if (x_new !== expected) begin
        fail($sformatf("frame %0d: x_new %0d, model %0d", frame, x_new, expected));
      end

      // The unit must not read its inputs after done, and done is one cycle.
      scramble();
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (done !== 1'b0) begin
          fail("done longer than one cycle");
        end
      end
      if (x_new !== expected) begin
        fail($sformatf("frame %0d: x_new not held", frame));
      end
      if (done_count != first_done + 1) begin
        fail($sformatf("frame %0d: %0d done pulses", frame, done_count - first_done));
      end
    end

    $display("shifter_tb: %0d frames, %0d errors", frames, errors);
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
    #(2.0e7);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
