// ---------------------------------------------------------------------------
// lane_tb.sv : lane unit testbench against a per-tap reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lane_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real period_ns = 9.708;
  int  seed = 1;
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  // Unit 0 holds one 2,048-tap model and unit 1 two 1,024-tap models. Both
  // sweep the same history in the same cycles.

  logic               clear;
  logic               mem_clear;
  logic        [9:0]  clear_addr;
  logic               sweep_valid;
  logic        [10:0] sweep_tap;
  logic signed [23:0] sample_filt [2];
  logic signed [23:0] sample_upd [2];
  logic signed [23:0] step [2];
  logic signed [23:0] y0 [2];
  logic signed [23:0] y1 [2];
  logic               sweep_done [2];

  lane #(.MODELS(1)) dut_single (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .mem_clear   (mem_clear),
    .clear_addr  (clear_addr),
    .sweep_valid (sweep_valid),
    .sweep_tap   (sweep_tap),
    .sample_filt (sample_filt[0]),
    .sample_upd  (sample_upd[0]),
    .step        (step[0]),
    .y0          (y0[0]),
    .y1          (y1[0]),
    .sweep_done  (sweep_done[0])
  );

  lane #(.MODELS(2)) dut_dual (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .mem_clear   (mem_clear),
    .clear_addr  (clear_addr),
    .sweep_valid (sweep_valid),
    .sweep_tap   (sweep_tap),
    .sample_filt (sample_filt[1]),
    .sample_upd  (sample_upd[1]),
    .step        (step[1]),
    .y0          (y0[1]),
    .y1          (y1[1]),
    .sweep_done  (sweep_done[1])
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Latencies in cycles from the clock edge that follows the driving falling
  // edge: write-back seen on port B, then outputs and the done pulse.
  localparam int WRITE_LATENCY = 4;
  localparam int DONE_LATENCY  = 7;

  typedef struct {
    int          cycle;
    int          address;
    logic [31:0] data;
  } write_event_t;

  typedef struct {
    int                 cycle;
    int                 select;
    logic signed [23:0] value;
  } output_event_t;

  longint history [2049];
  longint coefficient [2][2048];
  longint accumulator [2];
  longint step_factor [2][2][16];

  // ports 0 and 1 are SRAM A and B of unit 0, ports 2 and 3 those of unit 1
  write_event_t  expected_writes [4][$];
  logic [31:0]   mirror [4][1024];
  output_event_t expected_outputs [2][$];
  int            expected_done [2][$];
  logic signed [23:0] expected_y [2][2];

  int errors = 0;
  int checked_writes = 0;
  int checked_outputs = 0;
  int coefficient_saturations [2] = '{0, 0};
  int output_saturations [2] = '{0, 0};
  bit monitoring = 1'b0;

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  // count[0] and count[1] tally clamps at the low and the high limit
  function automatic longint saturate(longint value, int bits, inout int count [2]);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      count[1]++;
      return high;
    end
    if (value < low) begin
      count[0]++;
      return low;
    end
    return value;
  endfunction

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  function automatic longint random_sample();
    int pick;
    logic signed [23:0] raw;
    pick = $urandom_range(0, 31);
    raw  = 24'($urandom);
    if (pick == 0) begin
      return -(64'sd1 <<< 23);
    end
    if (pick == 1) begin
      return (64'sd1 <<< 23) - 1;
    end
    return longint'(raw) >>> $urandom_range(0, 12);
  endfunction

  function automatic longint random_step(int smallest_shift, int largest_shift);
    logic signed [23:0] raw;
    raw = 24'($urandom);
    return longint'(raw) >>> $urandom_range(smallest_shift, largest_shift);
  endfunction

  task automatic new_frame(int smallest_shift, int largest_shift);
    for (int j = 2048; j > 0; j--) begin
      history[j] = history[j - 1];
    end
    history[0] = random_sample();
    for (int unit = 0; unit < 2; unit++) begin
      for (int model = 0; model < 2; model++) begin
        for (int partition = 0; partition < 16; partition++) begin
          step_factor[unit][model][partition] = random_step(smallest_shift, largest_shift);
        end
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic drive_idle();
    sweep_valid = 1'b0;
    sweep_tap   = 11'($urandom);
    mem_clear   = 1'b0;
    clear_addr  = 10'($urandom);
    clear       = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      sample_filt[unit] = 24'($urandom);
      sample_upd[unit]  = 24'($urandom);
      step[unit]        = 24'($urandom);
    end
  endtask

  // One tap of one unit: reference update, filter and expected events
  task automatic reference_tap(int unit, int tap);
    int     models;
    int     index;
    int     model;
    int     last;
    longint update;
    longint filter_coefficient;
    longint result;
    write_event_t written;
    output_event_t produced;

    models = unit + 1;
    index  = (models == 2) ? (tap & 1023) : tap;
    model  = (models == 2) ? (tap >> 10) : 0;
    last   = (models == 2) ? 1023 : 2047;

    update = step_factor[unit][model][index >> 7] * (history[index + 1] >>> 8);
    coefficient[unit][tap] = saturate(coefficient[unit][tap] + round_shift(update, 4), 32, coefficient_saturations);

    if (index == 0) begin
      accumulator[unit] = 0;
    end
    filter_coefficient = coefficient[unit][tap] >>> 14;
    accumulator[unit] += filter_coefficient * history[index];

    sample_filt[unit] = 24'(history[index]);
    sample_upd[unit]  = 24'(history[index + 1]);
    step[unit]        = 24'(step_factor[unit][model][index >> 7]);

    written.cycle   = cycle + WRITE_LATENCY;
    written.address = tap & 1023;
    written.data    = 32'(coefficient[unit][tap]);
    expected_writes[2 * unit + (tap >> 10)].push_back(written);

    if (index == last) begin
      result = saturate(round_shift(accumulator[unit], 17), 24, output_saturations);
      produced.cycle  = cycle + DONE_LATENCY;
      produced.select = model;
      produced.value  = 24'(result);
      expected_outputs[unit].push_back(produced);
      if (tap == 2047) begin
        expected_done[unit].push_back(cycle + DONE_LATENCY);
      end
    end
  endtask

  // One sweep of 2,048 taps, with idle gaps when gap_percent is not 0. When
  // stop_tap is reached, the sweep ends there by a clear (stop_kind 1) or a
  // chip reset (stop_kind 2).
  task automatic run_sweep(int gap_percent, int stop_tap, int stop_kind);
    int tap;
    tap = 0;
    while (tap < 2048) begin
      @(negedge clk);
      drive_idle();
      if (tap == stop_tap && stop_kind == 1) begin
        clear = 1'b1;
        flush_expected(cycle + 1);
        break;
      end
      if (tap == stop_tap && stop_kind == 2) begin
        #1;
        rst_n = 1'b0;
        flush_expected(cycle);
        break;
      end
      if ($urandom_range(1, 100) > gap_percent) begin
        sweep_valid = 1'b1;
        sweep_tap   = 11'(tap);
        reference_tap(0, tap);
        reference_tap(1, tap);
        tap++;
      end
    end
    @(negedge clk);
    drive_idle();
    if (stop_kind == 2) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (12) @(negedge clk);
  endtask

  // Clear sweep of both memories, one address a cycle
  task automatic run_clear_sweep();
    write_event_t written;
    for (int address = 0; address < 1024; address++) begin
      @(negedge clk);
      drive_idle();
      mem_clear  = 1'b1;
      clear_addr = 10'(address);
      written.cycle   = cycle + 1;
      written.address = address;
      written.data    = 32'd0;
      for (int port = 0; port < 4; port++) begin
        expected_writes[port].push_back(written);
      end
    end
    @(negedge clk);
    drive_idle();
    repeat (4) @(negedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      for (int tap = 0; tap < 2048; tap++) begin
        coefficient[unit][tap] = 0;
      end
    end
  endtask

  // Writes and outputs that a clear or reset at from_cycle cancels
  task automatic flush_expected(int from_cycle);
    output_event_t zero;
    for (int port = 0; port < 4; port++) begin
      while (expected_writes[port].size() > 0 && expected_writes[port][$].cycle >= from_cycle) begin
        void'(expected_writes[port].pop_back());
      end
    end
    for (int unit = 0; unit < 2; unit++) begin
      while (expected_outputs[unit].size() > 0 && expected_outputs[unit][$].cycle >= from_cycle) begin
        void'(expected_outputs[unit].pop_back());
      end
      while (expected_done[unit].size() > 0 && expected_done[unit][$] >= from_cycle) begin
        void'(expected_done[unit].pop_back());
      end
      zero.cycle  = from_cycle;
      zero.select = 2;
      zero.value  = 24'sd0;
      expected_outputs[unit].push_back(zero);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Port B as the macro samples it on this edge
  function automatic void check_write(int port, logic enable, logic [9:0] address, logic [31:0] data);
    write_event_t expected;
    if (enable === 1'b1) begin
      if (expected_writes[port].size() == 0) begin
        fail($sformatf("port %0d: unexpected write of %h at %0d", port, data, address));
      end else begin
        expected = expected_writes[port].pop_front();
        if (expected.cycle != cycle || expected.address != int'(address) || expected.data !== data) begin
          fail($sformatf("port %0d: write of %h at %0d, expected %h at %0d in cycle %0d",
                         port, data, address, expected.data, expected.address, expected.cycle));
        end
        checked_writes++;
      end
      mirror[port][address] = data;
    end else if (enable !== 1'b0) begin
      fail($sformatf("port %0d: write enable unknown", port));
    end else if (expected_writes[port].size() > 0 && expected_writes[port][0].cycle <= cycle) begin
      expected = expected_writes[port].pop_front();
      fail($sformatf("port %0d: missing write at %0d", port, expected.address));
    end
  endfunction

  function automatic void check_outputs(int unit, logic signed [23:0] first, logic signed [23:0] second,
                                        logic done);
    output_event_t event_now;
    bit done_expected;
    while (expected_outputs[unit].size() > 0 && expected_outputs[unit][0].cycle <= cycle) begin
      event_now = expected_outputs[unit].pop_front();
      if (event_now.select == 2) begin
        expected_y[unit][0] = 24'sd0;
        expected_y[unit][1] = 24'sd0;
      end else begin
        expected_y[unit][event_now.select] = event_now.value;
        checked_outputs++;
      end
    end
    if (first !== expected_y[unit][0] || second !== expected_y[unit][1]) begin
      fail($sformatf("unit %0d: y0 %0d y1 %0d, expected %0d %0d",
                     unit, first, second, expected_y[unit][0], expected_y[unit][1]));
    end
    done_expected = expected_done[unit].size() > 0 && expected_done[unit][0] == cycle;
    if (done_expected) begin
      void'(expected_done[unit].pop_front());
    end
    if (done !== done_expected) begin
      fail($sformatf("unit %0d: sweep_done %b, expected %b", unit, done, done_expected));
    end
  endfunction

  always @(posedge clk) begin
    if (monitoring) begin
      check_write(0, dut_single.u_coef_a.write_enable, dut_single.u_coef_a.write_address,
                  dut_single.u_coef_a.write_data);
      check_write(1, dut_single.u_coef_b.write_enable, dut_single.u_coef_b.write_address,
                  dut_single.u_coef_b.write_data);
      check_write(2, dut_dual.u_coef_a.write_enable, dut_dual.u_coef_a.write_address,
                  dut_dual.u_coef_a.write_data);
      check_write(3, dut_dual.u_coef_b.write_enable, dut_dual.u_coef_b.write_address,
                  dut_dual.u_coef_b.write_data);
      check_outputs(0, y0[0], y1[0], sweep_done[0]);
      check_outputs(1, y0[1], y1[1], sweep_done[1]);
    end
  end

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  function automatic logic [31:0] stored_word(int port, int address);
    case (port)
      0: return dut_single.u_coef_a.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return dut_single.u_coef_b.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return dut_dual.u_coef_a.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return dut_dual.u_coef_b.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  // Memories against the writes seen, and with reference set against the
  // reference coefficients as well
  task automatic check_memories(bit reference, string label);
    int mismatches;
    logic [31:0] expected;
    mismatches = 0;
    for (int port = 0; port < 4; port++) begin
      if (expected_writes[port].size() != 0) begin
        fail($sformatf("%s: port %0d has %0d writes outstanding", label, port, expected_writes[port].size()));
      end
      for (int address = 0; address < 1024; address++) begin
        expected = reference ? 32'(coefficient[port / 2][1024 * (port % 2) + address]) : mirror[port][address];
        if (stored_word(port, address) !== expected || mirror[port][address] !== expected) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("%s: port %0d word %0d is %h, expected %h", label, port, address,
                           stored_word(port, address), expected));
          end
        end
      end
    end
    $display("memories %s: %0d mismatches", label, mismatches);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    drive_idle();
    void'($urandom(seed));
    for (int j = 0; j < 2049; j++) begin
      history[j] = random_sample();
    end
    for (int unit = 0; unit < 2; unit++) begin
      expected_y[unit][0] = 24'sd0;
      expected_y[unit][1] = 24'sd0;
    end

    // reset, then clear sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    monitoring = 1'b1;
    @(negedge clk);
    run_clear_sweep();
    check_memories(1'b1, "after first clear sweep");

    // steady sweeps with small and mixed steps
    for (int sweep = 0; sweep < 4; sweep++) begin
      new_frame(6 + 2 * sweep, 20);
      run_sweep(0, -1, 0);
    end
    check_memories(1'b1, "after four sweeps");

    // gaps in the stream
    new_frame(8, 20);
    run_sweep(25, -1, 0);

    // large steps, which saturate coefficients and outputs
    new_frame(0, 4);
    run_sweep(0, -1, 0);
    check_memories(1'b1, "after large steps");

    // clear in mid-sweep, then clear sweep
    new_frame(8, 16);
    run_sweep(0, 700 + $urandom_range(0, 600), 1);
    check_memories(1'b0, "after clear in mid-sweep");
    run_clear_sweep();
    check_memories(1'b1, "after second clear sweep");

    // sweeps from zero
    for (int sweep = 0; sweep < 2; sweep++) begin
      new_frame(4, 14);
      run_sweep(0, -1, 0);
    end
    check_memories(1'b1, "after sweeps from zero");

    // chip reset in mid-sweep, then clear sweep
    new_frame(8, 16);
    run_sweep(0, 1100 + $urandom_range(0, 600), 2);
    check_memories(1'b0, "after reset in mid-sweep");
    run_clear_sweep();
    for (int sweep = 0; sweep < 2; sweep++) begin
      new_frame(2, 18);
      run_sweep(10, -1, 0);
    end
    check_memories(1'b1, "at the end");

    // summary
    for (int unit = 0; unit < 2; unit++) begin
      if (expected_outputs[unit].size() != 0 || expected_done[unit].size() != 0) begin
        fail($sformatf("unit %0d: outputs outstanding", unit));
      end
    end
    if (checked_outputs < 30) begin
      fail("too few outputs checked");
    end
    for (int side = 0; side < 2; side++) begin
      if (coefficient_saturations[side] == 0 || output_saturations[side] == 0) begin
        fail("a saturation limit was never reached");
      end
    end
    $display("writes checked %0d, outputs checked %0d", checked_writes, checked_outputs);
    $display("coefficient clamps low %0d high %0d, output clamps low %0d high %0d",
             coefficient_saturations[0], coefficient_saturations[1],
             output_saturations[0], output_saturations[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
