// ---------------------------------------------------------------------------
// afc_chip_tb.sv : self-checking testbench at the pads of afc_chip
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module afc_chip_tb;

  // ==========================================================================
  // Vector formats written by tests/gen_cases.py
  // ==========================================================================

  // A full frame holds 12 words. A compact frame holds the feed and the
  // expected DAC sample only, and its microphones, errors and irq are 0.
  localparam int FULL_WORDS      = 12;
  localparam int COMPACT_WORDS   = 2;
  localparam int FRAME_HEADER    = 2;
  localparam int FRAME_CAPACITY  = 16384;
  localparam int OPERATION_WORDS = 8;
  localparam int MAX_OPERATIONS  = 4096;

  localparam string CASES = "tests/cases/";

  // frame check modes
  localparam int EXACT        = 0;
  localparam int LENIENT      = 1;
  localparam int SKIP         = 2;
  localparam int LATENCY      = 4;
  localparam int PASSTHROUGH  = 8;
  localparam int SLOT_3_CUT   = 32;
  localparam int LENGTH_SHIFT = 16;

  // operation kinds
  localparam int OP_WRITE      = 1;
  localparam int OP_READ       = 2;
  localparam int OP_RESET_LOW  = 3;
  localparam int OP_RESET_HIGH = 4;
  localparam int OP_BYPASS     = 5;
  localparam int OP_CLOCK      = 6;
  localparam int OP_FIGURE     = 7;
  localparam int OP_READ_RESET = 8;
  localparam int OP_TEST_MODE  = 9;
  localparam int OP_IRQ        = 10;

  // Word 7 of an operation is the compare mask of a read, and of any other
  // kind the delay in ps from its position to its start. A delayed SPI
  // transfer times its own edges, 50 ns apart, instead of the sclk grid.
  // An irq check compares the pin with data bit 0 and, with IRQ_COUNT,
  // the number of its changes since the last irq check with the expected
  // word.

  // operation flags
  localparam int EARLY_CS      = 1 << 0;
  localparam int CHAIN         = 1 << 1;
  localparam int IRQ_COUNT     = 1 << 2;
  localparam int NONZERO       = 1 << 3;
  localparam int BEFORE_TICK   = 1 << 4;
  localparam int ABORT_SHIFT   = 8;
  localparam int BITS_SHIFT    = 16;
  localparam int RELEASE_SHIFT = 24;

  // frame timing, in BCLK periods
  localparam int FRAME_BITS      = 256;
  localparam int TICK_POSITION   = 127;
  localparam int IRQ_POSITION    = 124;
  localparam int WINDOW_POSITION = 80;

  // limits of the throughput figure, in core cycles
  localparam int FRAME_CYCLES_LIMIT = 3200;
  localparam int SWEEP_CYCLES       = 2048;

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
  // Run selection and vectors
  // ==========================================================================
  // +then names a second case, which runs after the first from the chip
  // reset at start, with the bench state cleared and the clocks stopped and
  // started again at their offsets. Each case therefore sees exactly the
  // stimulus of a run of its own.

  string       test_name       = "workload";
  string       next_name       = "";
  int          seed            = 1;
  real         period_ns       = 9.708;
  real         core_period_ns  = 9.708;
  int          frame_count     = 0;
  int          frame_size      = FULL_WORDS;
  int          operation_count = 0;
  logic [31:0] frame_words     [0:FRAME_CAPACITY - 1];
  logic [31:0] operation_words [0:OPERATION_WORDS * MAX_OPERATIONS];
  bit          loaded          = 1'b0;
  int          case_number     = 0;

  task automatic load_case();
    // a missing file leaves the count words at their fill value
    frame_words[0]     = 32'hFFFF_FFFF;
    frame_words[1]     = 32'hFFFF_FFFF;
    operation_words[0] = 32'hFFFF_FFFF;
    $readmemh({CASES, test_name, "/frames.hex"}, frame_words);
    $readmemh({CASES, test_name, "/operations.hex"}, operation_words);
    if ($isunknown(frame_words[0]) || $isunknown(frame_words[1]) || $isunknown(operation_words[0])
        || (frame_words[1] != FULL_WORDS && frame_words[1] != COMPACT_WORDS)
        || frame_words[0] * frame_words[1] > FRAME_CAPACITY - FRAME_HEADER
        || operation_words[0] > MAX_OPERATIONS) begin
      $display("BENCH FAIL: no vectors for run %s in %s", test_name, CASES);
      $error("afc_chip_tb: vectors of %s missing or too large", test_name);
      $finish;
    end
    frame_count     = int'(frame_words[0]);
    frame_size      = int'(frame_words[1]);
    operation_count = int'(operation_words[0]);
    $display("run %s: %0d frames, %0d operations, seed %0d, core clock %0.3f ns",
             test_name, frame_count, operation_count, seed, period_ns);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ns = period_ns;
    void'($urandom(seed));
    load_case();
    loaded = 1'b1;
  end

  // word index of a full frame: d0 to d3, f, e0 to e3, x, mode, irq
  function automatic logic [31:0] frame_word(int frame, int index);
    if (frame_size == COMPACT_WORDS) begin
      case (index)
        4:       return frame_words[FRAME_HEADER + frame * COMPACT_WORDS];
        9:       return frame_words[FRAME_HEADER + frame * COMPACT_WORDS + 1];
        default: return 32'h0;
      endcase
    end
    return frame_words[FRAME_HEADER + frame * FULL_WORDS + index];
  endfunction

  function automatic logic [23:0] frame_sample(int frame, int index);
    logic [31:0] word;
    word = frame_word(frame, index);
    return word[23:0];
  endfunction

  function automatic logic [23:0] sent_microphone(int frame, int microphone);
    return frame >= 0 ? frame_sample(frame, microphone) : 24'h0;
  endfunction

  function automatic logic [23:0] sent_feed(int frame);
    return frame >= 0 ? frame_sample(frame, 4) : 24'h0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The three clocks start at unrelated offsets that move with the seed.
  // spi_sclk pulses only inside transfers, on the edges of a free-running
  // 100 ns grid, except in a delayed transfer. At the end of a case each
  // clock stops low.

  logic spi_grid       = 1'b0;
  int   stopped_clocks = 0;

  initial begin
    forever begin
      wait (loaded);
      #(0.731 + 0.389 * (seed % 13));
      while (loaded || clk) begin
        #(core_period_ns / 2.0);
        clk = ~clk;
      end
      stopped_clocks++;
    end
  end

  initial begin
    forever begin
      wait (loaded);
      #(3.217 + 1.733 * (seed % 7));
      while (loaded || tdm_bclk) begin
        #61.0;
        tdm_bclk = ~tdm_bclk;
      end
      stopped_clocks++;
    end
  end

  initial begin
    forever begin
      wait (loaded);
      #(17.291 + 3.917 * (seed % 11));
      while (loaded || spi_grid) begin
        #50.0;
        spi_grid = ~spi_grid;
      end
      stopped_clocks++;
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  localparam int MISMATCH_LIMIT = 40;

  int errors = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= MISMATCH_LIMIT) begin
      $display("[%0.3f us] MISMATCH %s", $realtime / 1000.0, message);
    end
  endfunction

  // a run that has gone wrong this far ends at once
  initial begin : mismatch_limit
    wait (errors >= MISMATCH_LIMIT);
    $display("BENCH FAIL: %0d mismatches in run %s, stopped", errors, test_name);
    $error("afc_chip_tb: %0d mismatches", errors);
    $finish;
  end

  // ==========================================================================
  // Chip reset at start
  // ==========================================================================
  // rst_n falls just after time 0, so that a simulation from a random state
  // sees the edge. Once the reset is over, spi_cs_n pulses low once without
  // a clock, a transfer of no bits that the chip discards. The clear of the
  // SPI shifter is a level that is asserted from time 0, and this pulse is
  // its first edge, so a random state cannot reach the first transfer.

  bit      reset_done      = 1'b0;
  realtime last_cs_rise    = 0.0;
  realtime last_reset_rise = 0.0;

  initial begin
    forever begin
      wait (loaded);
      #2.0;
      rst_n = 1'b0;
      #250.0;
      rst_n = 1'b1;
      last_reset_rise = $realtime;
      #100.0;
      spi_cs_n = 1'b0;
      #100.0;
      spi_cs_n = 1'b1;
      last_cs_rise = $realtime;
      reset_done = 1'b1;
      wait (!loaded);
    end
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================
  // spi_cs_n and spi_mosi change on the falling grid edge, as the master's
  // launch edge. The shortest spi_cs_n high time is therefore one sclk
  // period, 100 ns, which keeps both spi_cs_n edges 50 ns from a rising edge
  // of spi_sclk. A transfer also starts at least 100 ns after rst_n rises.

  task automatic spi_wait(input bit free, input bit rising);
    if (free) begin
      #50.0;
    end else if (rising) begin
      @(posedge spi_grid);
    end else begin
      @(negedge spi_grid);
    end
  endtask

  task automatic spi_transfer(input int length, input logic [63:0] mosi_bits, input int cut,
                              input bit early, input int reset_low_edge,
                              input int reset_high_edge, input bit free,
                              output logic [63:0] miso_bits);
    int      edges;
    realtime gap_end;
    edges = (cut > 0 && cut < length) ? cut : length;
    miso_bits = '0;

    // start on a launch edge after the gap, or at once for a free transfer,
    // which starts exactly 100 ns after the later of the two rises
    if (free) begin
      gap_end = (last_cs_rise > last_reset_rise ? last_cs_rise : last_reset_rise) + 100.0;
      if ($realtime < gap_end) begin
        #(gap_end - $realtime);
      end
    end else begin
      do begin
        @(negedge spi_grid);
      end while ($realtime - last_cs_rise < 99.0 || $realtime - last_reset_rise < 99.0);
    end
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[length - 1];

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      spi_wait(free, 1'b1);
      spi_sclk = 1'b1;
      miso_bits = {miso_bits[62:0], spi_miso};
      if (edge_index == reset_low_edge) begin
        #5.0;
        rst_n = 1'b0;
      end

      if (edge_index == edges) begin
        if (early) begin
          #10.0;
        end else begin
          spi_wait(free, 1'b0);
        end
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        last_cs_rise = $realtime;
      end else begin
        spi_wait(free, 1'b0);
        spi_sclk = 1'b0;
        spi_mosi = mosi_bits[length - 1 - edge_index];
        if (edge_index == reset_high_edge) begin
          #1.0;
          rst_n = 1'b1;
          last_reset_rise = $realtime;
        end
      end
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input int cut,
                           input bit early, input int length, input int release_edge,
                           input bit free, input int index);
    logic [63:0] mosi_bits;
    logic [63:0] miso_bits;
    int          edges;
    mosi_bits = {24'h0, 1'b0, address, data} << (length - 40);
    spi_transfer(length, mosi_bits, cut, early, 0, release_edge, free, miso_bits);
    edges = (cut > 0 && cut < length) ? cut : length;
    if (miso_bits !== 64'h0) begin
      mismatch($sformatf("operation %0d: spi_miso high during a write to 0x%02h (%0d bits: %h)",
                         index, address, edges, miso_bits));
    end
  endtask

  task automatic spi_read(input logic [6:0] address, input int cut, input bit early,
                          input int length, input int index, output logic [31:0] data);
    logic [63:0] mosi_bits;
    logic [63:0] miso_bits;
    logic [15:0] header;
    int          edges;
    int          extra;
    // spi_mosi is high after the address, which the chip must ignore
    mosi_bits = ({16'h0, 1'b1, address, 40'h0} << (length - 48))
                | ((64'h1 << (length - 8)) - 64'h1);
    spi_transfer(length, mosi_bits, cut, early, 0, 0, 1'b0, miso_bits);
    edges = (cut > 0 && cut < length) ? cut : length;
    extra = edges > 48 ? edges - 48 : 0;

    // spi_miso stays low through the address and turnaround bits
    if (edges <= 16) begin
      header = miso_bits[15:0];
    end else begin
      header = 16'(miso_bits >> (edges - 16));
    end
    if (header !== 16'h0) begin
      mismatch($sformatf("operation %0d: spi_miso high before the data of a read of 0x%02h",
                         index, address));
    end

    // and low again after the 48th bit of a longer read
    if (extra > 0 && (miso_bits & ((64'h1 << extra) - 64'h1)) !== 64'h0) begin
      mismatch($sformatf("operation %0d: spi_miso high after the data of a read of 0x%02h",
                         index, address));
    end
    data = 32'(miso_bits >> extra);
  endtask

  // ==========================================================================
  // TDM master
  // ==========================================================================
  // Inputs change on the falling edge of tdm_bclk and outputs are sampled
  // on the rising edge, with the chip. Bits 7 to 0 of every input slot and
  // all unused slots carry random bits, which the chip must ignore.

  int   tdm_frame     = -1;
  int   tdm_position  = 0;
  event position_event;
  bit   traffic_start = 1'b0;
  bit   traffic_done  = 1'b0;

  task automatic check_slot(input int frame, input int slot, input logic [31:0] mic_word,
                            input logic [31:0] dac_word);
    int          mode;
    logic [31:0] mic_expected;
    logic [31:0] dac_expected;
    logic [31:0] mic_compare;
    logic [31:0] dac_compare;
    mode = int'(frame_word(frame, 10));
    if ((mode & 3) == SKIP || ((mode & SLOT_3_CUT) != 0 && slot == 3)) begin
      return;
    end

    mic_expected = slot < 4 ? {frame_sample(frame, 5 + slot), 8'h00} : 32'h0;
    dac_expected = slot == 0 ? {frame_sample(frame, 9), 8'h00} : 32'h0;

    // a lenient frame checks only the bits that are low in any group
    mic_compare = 32'hFFFF_FFFF;
    dac_compare = 32'hFFFF_FFFF;
    if ((mode & 3) == LENIENT) begin
      mic_compare = slot < 4 ? 32'h0000_00FF : 32'hFFFF_FFFF;
      dac_compare = slot == 0 ? 32'h0000_00FF : 32'hFFFF_FFFF;
    end
    if ((mic_word & mic_compare) !== (mic_expected & mic_compare)) begin
      mismatch($sformatf("frame %0d tdm_mic_out slot %0d expected %08h got %08h",
                         frame, slot, mic_expected, mic_word));
    end
    if ((dac_word & dac_compare) !== (dac_expected & dac_compare)) begin
      mismatch($sformatf("frame %0d tdm_dac_out slot %0d expected %08h got %08h",
                         frame, slot, dac_expected, dac_word));
    end

    // one-frame microphone latency and feed-to-DAC latency of one frame
    // plus the 31 samples of the Hilbert filter, from the sent samples
    if ((mode & LATENCY) != 0 && slot < 4) begin
      if (mic_word[31:8] !== sent_microphone(frame - 1, slot)) begin
        mismatch($sformatf("frame %0d microphone %0d latency: expected d(%0d) = %06h got %06h",
                           frame, slot, frame - 1, sent_microphone(frame - 1, slot),
                           mic_word[31:8]));
      end
      if (slot == 0 && dac_word[31:8] !== sent_feed(frame - 32)) begin
        mismatch($sformatf("frame %0d DAC latency: expected f(%0d) = %06h got %06h",
                           frame, frame - 32, sent_feed(frame - 32), dac_word[31:8]));
      end
    end

    // bypass hands every received word over one frame later
    if ((mode & PASSTHROUGH) != 0 && slot < 4) begin
      if (mic_word[31:8] !== sent_microphone(frame - 1, slot)) begin
        mismatch($sformatf("frame %0d bypass microphone %0d: expected %06h got %06h",
                           frame, slot, sent_microphone(frame - 1, slot), mic_word[31:8]));
      end
      if (slot == 0 && dac_word[31:8] !== sent_feed(frame - 1)) begin
        mismatch($sformatf("frame %0d bypass DAC: expected %06h got %06h",
                           frame, sent_feed(frame - 1), dac_word[31:8]));
      end
    end
  endtask

  task automatic check_irq(input int frame);
    logic [31:0] expected;
    expected = frame_word(frame, 11);
    if (expected < 2 && irq !== expected[0]) begin
      mismatch($sformatf("frame %0d irq expected %0d got %b", frame, expected[0], irq));
    end
  endtask

  initial begin : tdm_master
    logic [31:0] mic_slots  [8];
    logic [31:0] feed_slots [8];
    logic [31:0] mic_received;
    logic [31:0] dac_received;
    int          length;

    forever begin
      mic_received = '0;
      dac_received = '0;

      // random bits on the data lines until the first frame pulse
      wait (loaded);
      while (!traffic_start) begin
        @(negedge tdm_bclk);
        tdm_mic_in  = 1'($urandom);
        tdm_feed_in = 1'($urandom);
      end

      for (int frame = 0; frame < frame_count; frame++) begin
        length = int'(frame_word(frame, 10) >> LENGTH_SHIFT) & 8'hFF;
        if (length == 0) begin
          length = FRAME_BITS;
        end
        for (int slot = 0; slot < 8; slot++) begin
          mic_slots[slot]  = $urandom;
          feed_slots[slot] = $urandom;
        end
        for (int slot = 0; slot < 4; slot++) begin
          mic_slots[slot][31:8] = frame_sample(frame, slot);
        end
        feed_slots[0][31:8] = frame_sample(frame, 4);

        for (int position = 0; position < length; position++) begin
          @(negedge tdm_bclk);
          tdm_fsync   = position == 0;
          tdm_mic_in  = mic_slots[position / 32][31 - position % 32];
          tdm_feed_in = feed_slots[position / 32][31 - position % 32];

          @(posedge tdm_bclk);
          mic_received = {mic_received[30:0], tdm_mic_out};
          dac_received = {dac_received[30:0], tdm_dac_out};
          tdm_frame    = frame;
          tdm_position = position;
          -> position_event;
          if (position % 32 == 31) begin
            check_slot(frame, position / 32, mic_received, dac_received);
          end
          if (position == IRQ_POSITION) begin
            check_irq(frame);
          end
        end
      end
      @(negedge tdm_bclk);
      tdm_fsync = 1'b0;
      traffic_done = 1'b1;
      wait (!loaded);
    end
  end

  // ==========================================================================
  // Operations
  // ==========================================================================

  bit operations_done = 1'b0;

  // every change of irq after the reset at start, even a pulse of a cycle
  int irq_changes = 0;

  always @(irq) begin
    if (reset_done) begin
      irq_changes++;
    end
  end

  function automatic logic [31:0] operation_word(int operation, int index);
    return operation_words[1 + operation * OPERATION_WORDS + index];
  endfunction

  task automatic wait_position(input int frame, input int position);
    while (tdm_frame < frame || (tdm_frame == frame && tdm_position < position)) begin
      @(position_event);
    end
  endtask

  task automatic run_operation(input int index);
    int          frame;
    int          position;
    int          kind;
    int          flags;
    logic [6:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    int          cut;
    int          length;
    int          release_edge;
    int          delay_ps;
    bit          early;
    logic [63:0] mosi_bits;
    logic [63:0] miso_bits;

    frame        = int'(operation_word(index, 0));
    position     = int'(operation_word(index, 1));
    kind         = int'(operation_word(index, 2));
    flags        = int'(operation_word(index, 3));
    address      = 7'(operation_word(index, 4));
    data         = operation_word(index, 5);
    expected     = operation_word(index, 6);
    mask         = operation_word(index, 7);
    cut          = (flags >> ABORT_SHIFT) & 8'hFF;
    length       = (flags >> BITS_SHIFT) & 8'hFF;
    release_edge = (flags >> RELEASE_SHIFT) & 8'hFF;
    early        = (flags & EARLY_CS) != 0;
    delay_ps     = (kind == OP_READ || kind == OP_FIGURE) ? 0 : int'(mask);

    // traffic starts with the first operation that belongs to a frame
    if (frame >= 0) begin
      traffic_start = 1'b1;
      if ((flags & CHAIN) == 0) begin
        wait_position(frame, position);
        if (tdm_frame != frame || tdm_position > position + 1) begin
          mismatch($sformatf("operation %0d late: due in frame %0d at %0d, began in %0d at %0d",
                             index, frame, position, tdm_frame, tdm_position));
        end
      end
    end
    if (delay_ps > 0) begin
      #(real'(delay_ps) / 1000.0);
    end

    case (kind)
      OP_WRITE: begin
        spi_write(address, data, cut, early, length == 0 ? 40 : length, release_edge,
                  delay_ps > 0, index);
      end

      OP_READ, OP_FIGURE: begin
        spi_read(address, cut, early, length == 0 ? 48 : length, index, value);
        if (cut == 0 && ((value ^ expected) & mask) != 0) begin
          mismatch($sformatf("operation %0d (frame %0d): register 0x%02h expected %08h got %08h",
                             index, frame, address, expected & mask, value & mask));
        end
        if ((flags & NONZERO) != 0 && value == 0) begin
          mismatch($sformatf("operation %0d: register 0x%02h read 0", index, address));
        end
        if (kind == OP_FIGURE) begin
          $display("FIGURE frame_cycles %0d", value);
          if (value > FRAME_CYCLES_LIMIT || value < SWEEP_CYCLES) begin
            mismatch($sformatf("FRAME_MAX %0d outside %0d to %0d", value, SWEEP_CYCLES,
                               FRAME_CYCLES_LIMIT));
          end

          // the register window of the bench must open after the busy time
          if (real'(value) * period_ns
              > real'(FRAME_BITS + WINDOW_POSITION - TICK_POSITION) * 122.0) begin
            mismatch($sformatf("busy time of %0d cycles runs into the register window", value));
          end
        end
      end

      OP_READ_RESET: begin
        // rst_n pulses inside a read. Had the shifter restarted when the
        // chip reset ended, the rest would write ones to CTRL or IRQ_EN.
        mosi_bits = {8'h0, 1'b1, address, 6'h00, 1'b0, 7'h01, 32'hFFFF_FFFF, 2'b11};
        spi_transfer(length, mosi_bits, 0, 1'b0, 10, 14, 1'b0, miso_bits);
      end

      OP_RESET_LOW: begin
        rst_n = 1'b0;
      end

      OP_RESET_HIGH: begin
        rst_n = 1'b1;
        last_reset_rise = $realtime;
      end

      OP_BYPASS: begin
        bypass = data[0];
      end

      OP_TEST_MODE: begin
        test_mode = data[0];
      end

      OP_IRQ: begin
        if (irq !== data[0]) begin
          mismatch($sformatf("operation %0d (frame %0d): irq expected %0d got %b",
                             index, frame, data[0], irq));
        end
        if ((flags & IRQ_COUNT) != 0 && irq_changes != int'(expected)) begin
          mismatch($sformatf("operation %0d (frame %0d): irq changed %0d times, expected %0d",
                             index, frame, irq_changes, expected));
        end
        irq_changes = 0;
      end

      OP_CLOCK: begin
        core_period_ns = data == 0 ? period_ns : real'(data) / 1000.0;
        $display("[%0.3f us] core clock %0.3f ns", $realtime / 1000.0, core_period_ns);
      end

      default: begin
        mismatch($sformatf("operation %0d has unknown kind %0d", index, kind));
      end
    endcase

    // accesses that change state must land before the tick
    if ((flags & BEFORE_TICK) != 0
        && (tdm_frame != frame || tdm_position >= IRQ_POSITION - 2)) begin
      mismatch($sformatf("operation %0d ended in frame %0d at %0d, after the window of frame %0d",
                         index, tdm_frame, tdm_position, frame));
    end
  endtask

  initial begin : operations
    forever begin
      wait (loaded && reset_done);
      for (int index = 0; index < operation_count; index++) begin
        run_operation(index);
      end
      traffic_start = 1'b1;
      operations_done = 1'b1;
      wait (!loaded);
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // From a random state a reset that is already low gives no edge. The TDM
  // clears then act at the first tdm_bclk edge and the SPI clear at the
  // pulse after the reset, so the reset at start is judged from the second
  // tdm_bclk edge on, and without spi_miso.
  int reset_edges = 0;

  always @(posedge tdm_bclk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_done && !test_mode && scan_out !== 4'b0000) begin
      mismatch($sformatf("scan_out %b in functional mode", scan_out));
    end
    if (!rst_n && (reset_done || reset_edges > 0)
        && {tdm_mic_out, tdm_dac_out, spi_miso & reset_done, irq} !== 4'b0000) begin
      mismatch($sformatf("outputs %b (mic, dac, miso, irq) during the chip reset",
                         {tdm_mic_out, tdm_dac_out, spi_miso, irq}));
    end
    if (reset_done && spi_cs_n && $realtime - last_cs_rise > 200.0 && spi_miso !== 1'b0) begin
      mismatch("spi_miso high outside a transfer");
    end
    if (reset_done && tdm_frame < 0 && {tdm_mic_out, tdm_dac_out} !== 2'b00) begin
      mismatch("TDM output high before the first frame pulse");
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin : watchdog
    real     limit_ns;
    realtime deadline;
    int      number;
    forever begin
      wait (loaded);
      number   = case_number;
      limit_ns = 50_000.0 + real'(frame_count + 2) * 31_232.0 * 1.2
                 + real'(operation_count) * 8_000.0;
      deadline = $realtime + limit_ns;
      while (case_number == number && $realtime < deadline) begin
        #(deadline - $realtime < 1000.0 ? deadline - $realtime : 1000.0);
      end
      if (case_number == number) begin
        $display("BENCH FAIL: watchdog after %0.1f us, frame %0d position %0d",
                 limit_ns / 1000.0, tdm_frame, tdm_position);
        $error("afc_chip_tb: run %s did not finish", test_name);
        $finish;
      end
    end
  end

  // next case, from the state of the bench at time 0
  task automatic next_case();
    wait (traffic_done);
    loaded = 1'b0;
    wait (stopped_clocks == 3);
    stopped_clocks  = 0;
    test_name       = next_name;
    next_name       = "";
    core_period_ns  = period_ns;
    reset_done      = 1'b0;
    last_cs_rise    = $realtime;
    last_reset_rise = $realtime;
    tdm_frame       = -1;
    tdm_position    = 0;
    traffic_start   = 1'b0;
    traffic_done    = 1'b0;
    operations_done = 1'b0;
    irq_changes     = 0;
    tdm_fsync       = 1'b0;
    tdm_mic_in      = 1'b0;
    tdm_feed_in     = 1'b0;
    spi_sclk        = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    bypass          = 1'b0;
    rst_n           = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 4'b0000;
    void'($urandom(seed));
    load_case();
    case_number++;
    loaded = 1'b1;
  endtask

  initial begin : finish
    forever begin
      wait (loaded && reset_done);
      wait (operations_done && (frame_count == 0 || traffic_done));
      #1000.0;
      if (next_name == "") begin
        break;
      end
      next_case();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
      $error("afc_chip_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
