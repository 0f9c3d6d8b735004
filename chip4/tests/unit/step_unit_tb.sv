// ---------------------------------------------------------------------------
// step_unit_tb.sv : step unit testbench against model step factors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module step_unit_tb #(
  parameter int LANES = 4
);

  localparam int PARTS       = (LANES == 2) ? 8 : 16;
  localparam int RECORD_BITS = 1800;
  localparam int MAX_FRAMES  = 400;
  localparam int LATENCY     = 4;

  localparam logic [3:0] RUN          = 4'd0;
  localparam logic [3:0] CLEAR_BEFORE = 4'd1;
  localparam logic [3:0] CLEAR_DURING = 4'd2;
  localparam logic [3:0] END          = 4'd3;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real   period_ns = 9.708;
  int    seed = 1;
  string vectors = "build/chip4/unit_seq/step_vectors_4.hex";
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
  // Device
  // ==========================================================================

  logic                     clear = 1'b0;
  logic                     start = 1'b0;
  logic        [4:0]        sweep_phase = 5'd0;
  logic                     powers_valid = 1'b0;
  logic        [95:0]       errors = '0;
  logic        [63:0]       mu = '0;
  logic        [31:0]       delta = 32'h0002_0000;
  logic signed [23:0]       x_new = '0;
  logic                     read_valid = 1'b0;
  logic        [10:0]       read_tap = '0;
  logic signed [23:0]       sample_upd = '0;
  logic                     ready;
  logic                     busy;
  logic [LANES*24-1:0]      step;

  step_unit #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (start),
    .sweep_phase  (sweep_phase),
    .powers_valid (powers_valid),
    .errors       (errors),
    .mu           (mu),
    .delta        (delta),
    .x_new        (x_new),
    .read_valid   (read_valid),
    .read_tap     (read_tap),
    .sample_upd   (sample_upd),
    .ready        (ready),
    .busy         (busy),
    .step         (step)
  );

  // ==========================================================================
  // History and broadcast stand-in
  // ==========================================================================

  // h(j) = history[j - 1] for j = 1 to 2048, newest first
  logic signed [23:0] history [2048];
  logic        [LATENCY-1:0]       delay_valid = '0;
  logic        [LATENCY-1:0][10:0] delay_tap = '0;
  int                 local_tap;

  always @(posedge clk) begin
    delay_valid <= {delay_valid[LATENCY-2:0], read_valid};
    delay_tap   <= {delay_tap[LATENCY-2:0], read_tap};
    if (delay_valid[LATENCY-2]) begin
      local_tap = (LANES == 2) ? int'(delay_tap[LATENCY-2][9:0]) : int'(delay_tap[LATENCY-2]);
      sample_upd <= history[local_tap];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [RECORD_BITS-1:0] records [MAX_FRAMES];
  logic [RECORD_BITS-1:0] current;
  logic                   checking = 1'b0;
  int                     errors_seen = 0;
  int                     checked = 0;
  int                     held_frames = 0;

  task automatic fail(input string message);
    errors_seen++;
    if (errors_seen <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [23:0] expected(input int microphone, input int partition);
    return current[253 + 24 * (16 * microphone + partition) +: 24];
  endfunction

  int tap;
  int slot;
  int microphone;
  int partition;

  always @(posedge clk) begin
    if (checking && delay_valid[LATENCY-1]) begin
      tap = int'(delay_tap[LATENCY-1]);
      slot = tap >> 7;
      for (int l = 0; l < LANES; l++) begin
        microphone = (LANES == 2) ? 2 * l + (slot >> 3) : l;
        partition = slot % PARTS;
        checked++;
        if (step[24 * l +: 24] !== expected(microphone, partition)) begin
          fail($sformatf("tap %0d lane %0d: step %06h, model %06h", tap, l,
                         step[24 * l +: 24], expected(microphone, partition)));
        end
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  int unsigned random_state;
  int          sweep;
  int          wait_cycles;
  int          abort_tap;

  function automatic int draw(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >> 8) % limit);
  endfunction

  task automatic pulse_clear(input logic [31:0] clear_delta);
    @(negedge clk);
    delta <= clear_delta;
    clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b0;
    for (int j = 0; j < 2048; j++) begin
      history[j] = 24'sd0;
    end
    sweep = 0;
    repeat (8) @(negedge clk);
  endtask

  task automatic run_frame(input logic [3:0] control);
    int timeout;

    delta        <= current[67:36];
    mu           <= current[131:68];
    errors       <= current[227:132];
    x_new        <= current[251:228];
    sweep_phase  <= 5'(sweep % 32);
    powers_valid <= (sweep >= 2);
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;

    timeout = 0;
    while (!ready) begin
      @(negedge clk);
      timeout++;
      if (timeout > 400) begin
        fail("ready not raised");
        return;
      end
    end
    if (sweep % 32 == 0 || sweep % 32 == 1 || sweep < 2) begin
      $display("frame %0d: ready after %0d cycles", sweep, timeout + 1);
    end
    repeat (draw(40)) @(negedge clk);

    abort_tap = (control == CLEAR_DURING) ? 200 + draw(1600) : 4096;
    checking = (control != CLEAR_DURING);
    for (int t = 0; t < 2048; t++) begin
      if (t == abort_tap) begin
        read_valid <= 1'b0;
        checking = 1'b0;
        return;
      end
      read_valid <= 1'b1;
      read_tap   <= 11'(t);
      // delta is read only at the start of the frame
      if (t == 600) begin
        delta <= ~current[67:36];
      end
      @(negedge clk);
    end
    read_valid <= 1'b0;

    timeout = 0;
    while (busy || delay_valid != '0) begin
      @(negedge clk);
      timeout++;
      if (timeout > 400) begin
        fail("busy not released");
        return;
      end
    end
    checking = 1'b0;
    if (ready) begin
      fail("ready still set after the frame");
    end
    if (dut.hold !== current[252]) begin
      fail($sformatf("frame %0d: hold %0b, model %0b", sweep, dut.hold, current[252]));
    end
    held_frames += int'(current[252]);

    for (int j = 2047; j > 0; j--) begin
      history[j] = history[j - 1];
    end
    history[0] = $signed(current[251:228]);
    sweep++;
  endtask

  initial begin
    logic [3:0] control;

    $readmemh(vectors, records);
    random_state = seed;
    sweep = 0;
    for (int j = 0; j < 2048; j++) begin
      history[j] = 24'sd0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (80) @(negedge clk);

    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      current = records[frame];
      control = current[3:0];
      if (control === END) begin
        break;
      end
      if (control === CLEAR_BEFORE) begin
        pulse_clear(current[35:4]);
        repeat (draw(60)) @(negedge clk);
      end
      run_frame(control);
      if (control === CLEAR_DURING) begin
        pulse_clear(current[35:4]);
      end
      repeat (5 + draw(30)) @(negedge clk);
    end

    if (errors_seen == 0 && checked > 0 && held_frames > 0) begin
      $display("%0d step values checked, %0d frames held", checked, held_frames);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d checked, %0d held)", errors_seen, checked, held_frames);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
