// ---------------------------------------------------------------------------
// spi_csr_tb.sv : SPI port and register file unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module spi_csr_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 9.708;
  real  sclk_ns = 100.0;
  int   seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_rst_n;
  logic test_mode = 1'b0;
  int   errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .reset_n   (clk_rst_n)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        write_valid;
  logic        read_valid;

  assign read_valid = u_spi.read_valid_q;
  logic [6:0]  access_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;

  logic        clear_request;
  logic        tdm_reset;
  logic        howl_en;
  logic        shift_en;
  logic [3:0]  notch_en;
  logic [63:0] mu;
  logic [31:0] delta;
  logic [7:0]  shift_setting;
  logic [23:0] howl_on;
  logic [23:0] howl_off;
  logic [7:0]  howl_step;
  logic [15:0] anf_rho;
  logic [71:0] notch_c;
  logic [63:0] notch_rho;
  logic        frame_end = 1'b0;
  logic [15:0] frame_cycles = '0;
  logic        overrun_event = 1'b0;
  logic        engage_event = 1'b0;
  logic        saturated_event = 1'b0;
  logic        release_event = 1'b0;
  logic        engaged = 1'b0;
  logic [17:0] frozen_c = '0;
  logic [17:0] anf_coef = '0;
  logic        irq;

  // events that meet a write in the same cycle
  logic        meet_status = 1'b0;
  logic        meet_saturated = 1'b0;
  logic        meet_overrun = 1'b0;
  logic        meet_frame = 1'b0;
  logic        overrun;
  logic        frame_end_in;

  // STATUS bits set one cycle before, in or one cycle after the cycle of a
  // write, by the offset -1, 0 or 1
  logic [3:0]  polarity_sources = 4'd0;
  int          polarity_offset = 0;
  logic        write_early;
  logic        write_late = 1'b0;
  logic        polarity_meet;
  logic [3:0]  polarity_events;

  assign write_early     = u_spi.request_event & u_spi.request_write_q;
  assign polarity_meet   = polarity_offset < 0 ? write_early : polarity_offset > 0 ? write_late : write_valid;
  assign polarity_events = polarity_sources & {4{polarity_meet}};

  always @(posedge clk) begin
    write_late <= write_valid;
  end

  assign overrun      = overrun_event | (meet_overrun & write_valid) | polarity_events[2];
  assign frame_end_in = frame_end | (meet_frame & write_valid);

  spi_if u_spi (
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
    .LANES (4)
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
    .frame_end     (frame_end_in),
    .frame_cycles  (frame_cycles),
    .overrun       (overrun),
    .saturated     (saturated_event | (meet_saturated & write_valid) | polarity_events[3]),
    .engage_event  (engage_event | (meet_status & write_valid) | polarity_events[0]),
    .release_event (release_event | polarity_events[1]),
    .engaged       (engaged),
    .frozen_c      (frozen_c),
    .anf_coef      (anf_coef),
    .irq           (irq)
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] mask [128];
  logic [31:0] reset_value [128];
  logic [31:0] model [128];
  logic        writable [128];

  initial begin
    for (int a = 0; a < 128; a++) begin
      mask[a]        = '0;
      reset_value[a] = '0;
      writable[a]    = 1'b0;
    end
    reset_value['h00] = 32'hAFC0_0124;
    mask['h01] = 32'h0000_01FE;
    reset_value['h01] = 32'h0000_000C;
    mask['h03] = 32'h0000_000F;
    for (int n = 0; n < 4; n++) begin
      mask['h08 + n]        = 32'h0000_FFFF;
      reset_value['h08 + n] = 32'h0000_0CCD;
      mask['h14 + 2*n]      = 32'h0003_FFFF;
      mask['h15 + 2*n]      = 32'h0000_FFFF;
    end
    reset_value['h1B] = 32'h0000_F852;
    mask['h0C] = 32'hFFFF_FFFF;
    reset_value['h0C] = 32'h0002_0000;
    mask['h0D] = 32'h0000_00FF;
    reset_value['h0D] = 32'h0000_0050;
    mask['h0E] = 32'h00FF_FFFF;
    reset_value['h0E] = 32'h0020_0000;
    mask['h0F] = 32'h00FF_FFFF;
    reset_value['h0F] = 32'h0008_0000;
    mask['h10] = 32'h0000_00FF;
    reset_value['h10] = 32'h0000_0010;
    mask['h11] = 32'h0000_FFFF;
    reset_value['h11] = 32'h0000_F852;
    for (int a = 0; a < 128; a++) begin
      writable[a] = (mask[a] != 0);
      model[a]    = reset_value[a];
    end
  end

  task automatic model_reset();
    for (int a = 0; a < 128; a++) begin
      model[a] = reset_value[a];
    end
  endtask

  // ==========================================================================
  // Clock-side request monitor
  // ==========================================================================

  int write_pulses = 0;
  int read_pulses = 0;
  int clear_pulses = 0;

  always @(posedge clk) begin
    if (write_valid) begin
      write_pulses++;
    end
    if (read_valid) begin
      read_pulses++;
    end
    if (clear_request) begin
      clear_pulses++;
    end
  end

  // ==========================================================================
  // irq changes
  // ==========================================================================
  // Each rising clk edge takes a sample. The changes of irq are kept as
  // samples after the last write of CTRL.

  longint irq_sample = 0;
  longint ctrl_sample = 0;
  logic   irq_seen = 1'b0;
  int     irq_changes [$];

  always @(posedge clk) begin
    irq_sample++;
    if (write_valid && access_addr == 7'h01) begin
      ctrl_sample = irq_sample;
      irq_changes.delete();
    end
    if (irq !== irq_seen) begin
      irq_changes.push_back(int'(irq_sample - ctrl_sample));
    end
    irq_seen = irq;
  end

  task automatic check_irq(input logic level, input string when);
    if (irq !== level) begin
      $error("irq %b %s, expected %b", irq, when, level);
      errors++;
    end
  endtask

  // the changes of irq after a write of CTRL, as samples after it
  task automatic check_changes(input int first, input int second, input string when);
    int expected [$];
    if (first > 0) begin
      expected.push_back(first);
    end
    if (second > 0) begin
      expected.push_back(second);
    end
    if (irq_changes != expected) begin
      $error("irq changed at %p samples after the CTRL write %s, expected %p", irq_changes, when,
             expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================

  // mode 0: mosi changes while sclk is low, both sides sample on the rise

  real cs_hold_ns = 20.0;
  real cs_high_ns = 60.0;

  task automatic transfer(input int bits, input logic [47:0] data_out,
                          output logic [47:0] data_in);
    data_in  = '0;
    spi_cs_n = 1'b0;
    #(sclk_ns / 2.0);
    for (int b = 0; b < bits; b++) begin
      spi_mosi = data_out[47 - b];
      #(sclk_ns / 2.0);
      sclk = 1'b1;
      data_in[47 - b] = spi_miso;
      #(sclk_ns / 2.0);
      sclk = 1'b0;
    end
    #(cs_hold_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_high_ns);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] value, input int bits = 40);
    logic [47:0] unused;
    transfer(bits, {1'b0, addr, value, 8'd0}, unused);
    if (bits >= 40 && writable[addr]) begin
      model[addr] = value & mask[addr];
    end
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] value);
    logic [47:0] data_in;
    transfer(48, {1'b1, addr, 40'd0}, data_in);
    if (data_in[47:32] !== 16'd0) begin
      $error("miso not low ahead of the read data: %h", data_in[47:32]);
      errors++;
    end
    value = data_in[31:0];
  endtask

  task automatic check_read(input logic [6:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    spi_read(addr, value);
    if (value !== expected) begin
      $error("read 0x%02h: %h, expected %h", addr, value, expected);
      errors++;
    end
  endtask

  task automatic check_all();
    for (int a = 0; a < 128; a++) begin
      if (a < 'h02 || writable[a]) begin
        check_read(7'(a), model[a]);
      end
    end
  endtask

  // miso changes at falling edges of sclk, or when spi_cs_n rises
  realtime last_fall = 0;
  always @(negedge sclk) begin
    last_fall = $realtime;
  end
  always @(spi_miso) begin
    if (clk_rst_n && !spi_cs_n && $realtime != last_fall) begin
      $error("miso changed %0.3f ns after the falling edge", $realtime - last_fall);
      errors++;
    end
  end
  always @(posedge sclk) begin
    if (spi_cs_n && spi_miso !== 1'b0) begin
      $error("miso high while deselected");
      errors++;
    end
  end

  // ==========================================================================
  // Core-side events
  // ==========================================================================

  task automatic pulse_engage();
    @(posedge clk);
    engage_event <= 1'b1;
    @(posedge clk);
    engage_event <= 1'b0;
  endtask

  task automatic pulse_release();
    @(posedge clk);
    release_event <= 1'b1;
    @(posedge clk);
    release_event <= 1'b0;
  endtask

  task automatic pulse_overrun();
    @(posedge clk);
    overrun_event <= 1'b1;
    @(posedge clk);
    overrun_event <= 1'b0;
  endtask

  task automatic pulse_saturated();
    @(posedge clk);
    saturated_event <= 1'b1;
    @(posedge clk);
    saturated_event <= 1'b0;
  endtask

  task automatic end_frame(input logic [15:0] cycles);
    @(posedge clk);
    frame_end    <= 1'b1;
    frame_cycles <= cycles;
    @(posedge clk);
    frame_end    <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] random_value;
  int          pulses_before;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    #200;

    // ------------------------------------------------------------------------
    // Reset values, every address
    // ------------------------------------------------------------------------
    for (int a = 0; a < 128; a++) begin
      check_read(7'(a), model[a]);
    end
    if (read_pulses != 128 || write_pulses != 0) begin
      $error("%0d read and %0d write requests for 128 reads", read_pulses, write_pulses);
      errors++;
    end

    // ------------------------------------------------------------------------
    // Write and read back every address, spi_cs_n raised right after the
    // last bit, and the shortest high time
    // ------------------------------------------------------------------------
    cs_hold_ns = 2.0;
    cs_high_ns = 20.0;
    for (int a = 0; a < 128; a++) begin
      random_value = $urandom;
      if (a == 'h01) begin
        random_value[1:0] = 2'b00;
      end
      if (a == 'h02 || a == 'h04 || a == 'h06) begin
        continue;
      end
      pulses_before = write_pulses;
      spi_write(7'(a), random_value);
      if (write_pulses != pulses_before + 1) begin
        $error("write to 0x%02h gave %0d requests", a, write_pulses - pulses_before);
        errors++;
      end
      check_read(7'(a), model[a]);
    end
    check_all();

    // configuration outputs follow the registers
    for (int n = 0; n < 4; n++) begin
      if (mu[16*n +: 16] !== model['h08 + n][15:0] ||
          notch_c[18*n +: 18] !== model['h14 + 2*n][17:0] ||
          notch_rho[16*n +: 16] !== model['h15 + 2*n][15:0]) begin
        $error("configuration outputs of lane or notch %0d", n);
        errors++;
      end
    end
    if (delta !== model['h0C] || shift_setting !== model['h0D][7:0] ||
        howl_on !== model['h0E][23:0] || howl_off !== model['h0F][23:0] ||
        howl_step !== model['h10][7:0] || anf_rho !== model['h11][15:0] ||
        {notch_en, shift_en, howl_en, tdm_reset} !== model['h01][7:1]) begin
      $error("configuration outputs differ from the registers");
      errors++;
    end

    // ------------------------------------------------------------------------
    // Early end, long read, core datapath reset
    // ------------------------------------------------------------------------
    cs_hold_ns = 20.0;
    cs_high_ns = 60.0;
    pulses_before = write_pulses;
    spi_write(7'h0C, 32'h1234_5678, 39);
    if (write_pulses != pulses_before) begin
      $error("a write of 39 bits was taken");
      errors++;
    end
    check_read(7'h0C, model['h0C]);

    begin
      logic [47:0] unused;
      transfer(48, {1'b0, 7'h0D, 32'h0000_0077, 8'hFF}, unused);
      model['h0D] = 32'h77;
      check_read(7'h0D, 32'h77);
    end

    pulses_before = clear_pulses;
    spi_write(7'h01, 32'h0000_000D);
    if (clear_pulses != pulses_before + 1) begin
      $error("CORE_RST gave %0d clear pulses", clear_pulses - pulses_before);
      errors++;
    end
    check_read(7'h01, 32'h0000_000C);

    // ------------------------------------------------------------------------
    // Status, interrupt and counters
    // ------------------------------------------------------------------------
    engaged  = 1'b1;
    frozen_c = 18'h2_1234;
    anf_coef = 18'h3_0001;
    check_read(7'h07, 32'h8002_1234);
    check_read(7'h12, 32'hFFFF_0001);
    anf_coef = 18'h1_0001;
    check_read(7'h12, 32'h0001_0001);

    spi_write(7'h03, 32'h0000_0005);
    pulse_engage();
    pulse_release();
    pulse_overrun();
    pulse_overrun();
    check_read(7'h02, 32'h0000_0007);
    check_read(7'h04, 32'h0000_0002);
    if (irq !== 1'b1) begin
      $error("irq low with STATUS and IRQ_EN set");
      errors++;
    end
    spi_write(7'h02, 32'h0000_0005);
    check_read(7'h02, 32'h0000_0002);
    if (irq !== 1'b0) begin
      $error("irq high with only a disabled STATUS bit set");
      errors++;
    end
    spi_write(7'h02, 32'h0000_0002);
    check_read(7'h02, 32'h0000_0000);

    pulse_saturated();
    check_read(7'h02, 32'h0000_0008);
    if (irq !== 1'b0) begin
      $error("irq high with SATURATED set and its enable clear");
      errors++;
    end
    spi_write(7'h03, 32'h0000_0008);
    check_read(7'h03, 32'h0000_0008);
    if (irq !== 1'b1) begin
      $error("irq low with SATURATED and its enable set");
      errors++;
    end
    spi_write(7'h02, 32'h0000_0007);
    check_read(7'h02, 32'h0000_0008);
    spi_write(7'h02, 32'h0000_0008);
    check_read(7'h02, 32'h0000_0000);
    if (irq !== 1'b0) begin
      $error("irq high after SATURATED was cleared");
      errors++;
    end

    end_frame(16'd2300);
    end_frame(16'd2400);
    end_frame(16'd2350);
    check_read(7'h05, 32'd2350);
    check_read(7'h06, 32'd2400);
    spi_write(7'h06, 32'hFFFF_FFFF);
    check_read(7'h06, 32'd0);
    check_read(7'h05, 32'd2350);
    spi_write(7'h05, 32'hFFFF_FFFF);
    check_read(7'h05, 32'd2350);

    spi_write(7'h04, 32'h0000_0001);
    check_read(7'h04, 32'd0);
    for (int k = 0; k < 65540; k++) begin
      @(posedge clk);
      overrun_event <= 1'b1;
    end
    @(posedge clk);
    overrun_event <= 1'b0;
    check_read(7'h04, 32'h0000_FFFF);

    // ------------------------------------------------------------------------
    // Requests that meet in one cycle
    // ------------------------------------------------------------------------
    meet_status = 1'b1;
    spi_write(7'h02, 32'h0000_0001);
    meet_status = 1'b0;
    check_read(7'h02, 32'h0000_0005);
    spi_write(7'h02, 32'h0000_0007);

    meet_saturated = 1'b1;
    spi_write(7'h02, 32'h0000_0008);
    meet_saturated = 1'b0;
    check_read(7'h02, 32'h0000_0008);
    spi_write(7'h02, 32'h0000_0008);
    check_read(7'h02, 32'h0000_0000);

    meet_overrun = 1'b1;
    spi_write(7'h04, 32'h0000_0000);
    meet_overrun = 1'b0;
    check_read(7'h04, 32'd0);
    spi_write(7'h02, 32'h0000_0007);

    frame_cycles = 16'd2222;
    meet_frame   = 1'b1;
    spi_write(7'h06, 32'h0000_0000);
    meet_frame   = 1'b0;
    check_read(7'h06, 32'd0);
    check_read(7'h05, 32'd2222);

    // ------------------------------------------------------------------------
    // Interrupt polarity
    // ------------------------------------------------------------------------
    // A write of CTRL in sample w moves irq at sample w + 2. A STATUS bit
    // set by the core in the same cycle leaves irq as it was, and one set a
    // cycle before or after gives a pulse of one cycle.
    spi_write(7'h02, 32'h0000_000F);
    spi_write(7'h03, 32'h0000_000F);
    check_irq(1'b0, "with STATUS clear and IRQ_POL 0");
    spi_write(7'h01, 32'h0000_010C);
    check_read(7'h01, 32'h0000_010C);
    check_changes(2, 0, "that sets IRQ_POL");
    check_irq(1'b1, "with STATUS clear and IRQ_POL 1");

    // every source alone, at both polarities
    for (int source = 0; source < 4; source++) begin
      spi_write(7'h03, 32'h1 << source);
      case (source)
        0: pulse_engage();
        1: pulse_release();
        2: pulse_overrun();
        default: pulse_saturated();
      endcase
      repeat (2) @(posedge clk);
      check_irq(1'b0, $sformatf("with STATUS bit %0d set and IRQ_POL 1", source));
      spi_write(7'h01, 32'h0000_000C);
      check_irq(1'b1, $sformatf("with STATUS bit %0d set and IRQ_POL 0", source));
      spi_write(7'h03, 32'h0000_0000);
      check_irq(1'b0, $sformatf("with STATUS bit %0d disabled and IRQ_POL 0", source));
      spi_write(7'h01, 32'h0000_010C);
      check_irq(1'b1, $sformatf("with STATUS bit %0d disabled and IRQ_POL 1", source));
      spi_write(7'h03, 32'h1 << source);
      check_irq(1'b0, $sformatf("with STATUS bit %0d enabled again and IRQ_POL 1", source));
      spi_write(7'h02, 32'h1 << source);
      check_irq(1'b1, $sformatf("after STATUS bit %0d was cleared, IRQ_POL 1", source));
    end

    // a change of IRQ_POL meeting the set of an enabled bit, from each
    // source in the same cycle, then one cycle before and after
    spi_write(7'h03, 32'h0000_000F);
    for (int meet = 0; meet < 7; meet++) begin
      polarity_sources = meet < 4 ? 4'(1 << meet) : 4'b1000;
      polarity_offset  = meet < 4 ? 0 : meet - 5;
      spi_write(7'h01, (meet % 2) == 0 ? 32'h0000_000C : 32'h0000_010C);
      repeat (4) @(posedge clk);
      polarity_sources = 4'd0;
      case (polarity_offset)
        -1:      check_changes(1, 2, $sformatf("with the set a cycle before, meeting %0d", meet));
        1:       check_changes(2, 3, $sformatf("with the set a cycle after, meeting %0d", meet));
        default: check_changes(0, 0, $sformatf("with the set in its cycle, meeting %0d", meet));
      endcase
      check_irq((meet % 2) == 0 ? 1'b1 : 1'b0, $sformatf("after meeting %0d", meet));
      spi_write(7'h02, 32'h0000_000F);
    end
    polarity_offset = 0;

    // a write with CORE_RST stores IRQ_POL and the clear keeps it
    pulses_before = clear_pulses;
    spi_write(7'h01, 32'h0000_0109);
    if (clear_pulses != pulses_before + 1) begin
      $error("CORE_RST with IRQ_POL gave %0d clear pulses", clear_pulses - pulses_before);
      errors++;
    end
    check_read(7'h01, 32'h0000_0108);
    check_changes(2, 0, "with CORE_RST that sets IRQ_POL");
    check_irq(1'b1, "after CORE_RST with IRQ_POL 1");
    pulse_overrun();
    repeat (2) @(posedge clk);
    check_irq(1'b0, "with OVERRUN set after CORE_RST");
    spi_write(7'h02, 32'h0000_0004);
    check_irq(1'b1, "with OVERRUN cleared after CORE_RST");

    // ------------------------------------------------------------------------
    // Chip reset in mid-transfer
    // ------------------------------------------------------------------------
    // IRQ_POL is 1 here, so irq must fall with the reset and stay low.
    // The reset ends while the write still runs, so it is ignored; a
    // transfer that starts during the reset is ignored too. The next
    // transfers are taken in full.
    fork
      spi_write(7'h08, 32'h0000_1111);
      begin
        #(12 * sclk_ns);
        rst_n = 1'b0;
        #(8 * sclk_ns);
        rst_n = 1'b1;
      end
    join
    model_reset();
    check_irq(1'b0, "after the chip reset with IRQ_POL 1 before it");
    pulses_before = write_pulses;
    check_all();
    check_irq(1'b0, "after the chip reset");

    fork
      spi_write(7'h09, 32'h0000_2222);
      begin
        #(sclk_ns);
        rst_n = 1'b0;
        #(45 * sclk_ns);
        rst_n = 1'b1;
      end
    join
    model_reset();

    rst_n = 1'b0;
    fork
      spi_write(7'h0A, 32'h0000_3333);
      begin
        #(10 * sclk_ns);
        rst_n = 1'b1;
      end
    join
    model_reset();

    // released after spi_cs_n falls but before the first sclk edge
    #200;
    rst_n = 1'b0;
    #200;
    fork
      spi_write(7'h0A, 32'h0000_5555);
      begin
        #20;
        rst_n = 1'b1;
      end
    join
    model_reset();

    // first transfer after the release
    #100;
    spi_write(7'h0B, 32'h0000_4444);
    check_read(7'h0B, 32'h0000_4444);
    check_all();

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------
    $display("requests: %0d writes, %0d reads", write_pulses, read_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
