// ---------------------------------------------------------------------------
// history_tb.sv : history unit testbench, sample stream across frames
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module history_tb #(
  parameter int LANES = 4
);

  localparam int LATENCY = 4;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real  period_ns = 9.708;
  int   seed = 1;
  int   frames = 2100;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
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

  logic               clear = 1'b0;
  logic               mem_clear = 1'b0;
  logic        [9:0]  clear_addr = '0;
  logic               read_valid = 1'b0;
  logic        [10:0] read_tap = '0;
  logic signed [23:0] x_new = '0;
  logic               sweep_valid;
  logic        [10:0] sweep_tap;
  logic signed [23:0] sample_filt;
  logic signed [23:0] sample_upd;
  logic               done;

  history #(.LANES(LANES)) dut (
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
    .done        (done)
  );

  // ==========================================================================
  // Reference history
  // ==========================================================================

  // h(0) is this frame's x_new and h(j) = past[j - 1] for j = 1 to 2048
  logic signed [23:0] past [2048];
  logic signed [23:0] newest;
  int                 written;
  int                 errors_seen = 0;
  int                 checked = 0;
  bit                 checking = 1'b0;

  task automatic fail(input string message);
    errors_seen++;
    if (errors_seen <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic signed [23:0] h(input int j);
    if (j == 0) begin
      return newest;
    end
    return past[j - 1];
  endfunction

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  logic [LATENCY-1:0]       delay_valid = '0;
  logic [LATENCY-1:0][10:0] delay_tap = '0;
  int                       local_tap;

  always @(posedge clk) begin
    delay_valid <= {delay_valid[LATENCY-2:0], read_valid};
    delay_tap   <= {delay_tap[LATENCY-2:0], read_tap};
    if (checking) begin
      if (sweep_valid !== delay_valid[LATENCY-1]) begin
        fail($sformatf("sweep_valid %0b, read stage four cycles ago %0b", sweep_valid,
                       delay_valid[LATENCY-1]));
      end
      if (sweep_valid === 1'b1) begin
        local_tap = (LANES == 2) ? int'(sweep_tap[9:0]) : int'(sweep_tap);
        checked++;
        if (sweep_tap !== delay_tap[LATENCY-1]) begin
          fail($sformatf("sweep_tap %0d, expected %0d", sweep_tap, delay_tap[LATENCY-1]));
        end
        if (sample_filt !== h(local_tap)) begin
          fail($sformatf("written %0d tap %0d: filt %0d, h(%0d) = %0d", written, sweep_tap,
                         sample_filt, local_tap, h(local_tap)));
        end
        if (sample_upd !== h(local_tap + 1)) begin
          fail($sformatf("written %0d tap %0d: upd %0d, h(%0d) = %0d", written, sweep_tap,
                         sample_upd, local_tap + 1, h(local_tap + 1)));
        end
      end
    end
  end

  // ==========================================================================
  // SRAM port checks
  // ==========================================================================

  int reads;
  int writes;
  int last_read_cycle;
  int write_cycle;

  always @(posedge clk) begin
    if (dut.ram_enable && dut.ram_read) begin
      reads++;
      last_read_cycle = cycle;
    end
    if (dut.ram_enable && dut.ram_write && !dut.ram_clearing) begin
      writes++;
      write_cycle = cycle;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unsigned random_state;

  function automatic int draw(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >> 8) % limit);
  endfunction

  task automatic clear_sweep();
    @(negedge clk);
    clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b0;
    mem_clear <= 1'b1;
    for (int a = 0; a < 1024; a++) begin
      clear_addr <= 10'(a);
      @(negedge clk);
    end
    mem_clear <= 1'b0;
    for (int j = 0; j < 2048; j++) begin
      past[j] = 24'sd0;
    end
    written = 0;
  endtask

  task automatic run_frame(input int abort_tap);
    int timeout;
    int expected_reads;
    bit odd_base;

    newest = 24'(draw(1 << 24));
    x_new <= newest;
    odd_base = written[0];
    reads = 0;
    writes = 0;
    @(negedge clk);

    checking = 1'b1;
    for (int t = 0; t < 2048; t++) begin
      if (t == abort_tap) begin
        read_valid <= 1'b0;
        checking = 1'b0;
        return;
      end
      read_valid <= 1'b1;
      read_tap   <= 11'(t);
      // the unit must keep the sample of the first tap
      if (t == 1) begin
        x_new <= 24'(draw(1 << 24));
      end
      @(negedge clk);
    end
    read_valid <= 1'b0;

    timeout = 0;
    while (!done) begin
      @(negedge clk);
      timeout++;
      if (timeout > 20) begin
        fail("done not raised");
        return;
      end
    end
    @(negedge clk);
    checking = 1'b0;

    if (LANES == 4) begin
      expected_reads = 1024 + int'(odd_base);
      if (reads != expected_reads) begin
        fail($sformatf("%0d reads, expected %0d", reads, expected_reads));
      end
    end
    if (writes != 1 || write_cycle <= last_read_cycle + 2) begin
      fail($sformatf("%0d writes, write at %0d, last read at %0d", writes, write_cycle,
                     last_read_cycle));
    end

    for (int j = 2047; j > 0; j--) begin
      past[j] = past[j - 1];
    end
    past[0] = newest;
    written++;
  endtask

  initial begin
    random_state = seed;
    for (int j = 0; j < 2048; j++) begin
      past[j] = 24'sd0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    clear_sweep();

    // frames before a clear, so that the clear has content to remove
    for (int f = 0; f < 40; f++) begin
      run_frame(4096);
      repeat (1 + draw(20)) @(negedge clk);
    end

    // a clear in the middle of a sweep
    run_frame(700 + draw(600));
    clear_sweep();

    // past the first wrap of the 2,048 slots
    for (int f = 0; f < frames; f++) begin
      run_frame(4096);
      repeat (1 + draw(8)) @(negedge clk);
    end

    if (errors_seen == 0 && checked > 0) begin
      $display("%0d taps checked over %0d frames after the clear", checked, written);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d checked)", errors_seen, checked);
    end
    $finish;
  end

  initial begin
    #(20_000_000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
