// ---------------------------------------------------------------------------
// afc_chip.sv : die top with pad ring and core
// ---------------------------------------------------------------------------

module afc_chip #(
  parameter int LANES = 4
) (
  // west
  input  wire       tdm_bclk,
  input  wire       tdm_fsync,
  input  wire       tdm_mic_in,
  input  wire       tdm_feed_in,
  output wire       tdm_mic_out,
  output wire       tdm_dac_out,

  // north
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       bypass,

  // south
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,

  // east
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // ==========================================================================
  // Core-side nets
  // ==========================================================================

  logic       core_tdm_bclk;
  logic       core_tdm_fsync;
  logic       core_tdm_mic_in;
  logic       core_tdm_feed_in;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_bypass;
  logic       core_clk;
  logic       core_rst_n;
  logic       core_scan_en;
  logic       core_test_mode;
  logic       core_tdm_mic_out;
  logic       core_tdm_dac_out;
  logic       core_spi_miso;
  logic       core_irq;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;

  // ==========================================================================
  // Signal pads
  // ==========================================================================

  // west
  pad_in u_pad_tdm_bclk (
    .pad  (tdm_bclk),
    .core (core_tdm_bclk)
  );

  pad_in u_pad_tdm_fsync (
    .pad  (tdm_fsync),
    .core (core_tdm_fsync)
  );

  pad_in u_pad_tdm_mic_in (
    .pad  (tdm_mic_in),
    .core (core_tdm_mic_in)
  );

  pad_in u_pad_tdm_feed_in (
    .pad  (tdm_feed_in),
    .core (core_tdm_feed_in)
  );

  pad_out u_pad_tdm_mic_out (
    .core (core_tdm_mic_out),
    .pad  (tdm_mic_out)
  );

  pad_out u_pad_tdm_dac_out (
    .core (core_tdm_dac_out),
    .pad  (tdm_dac_out)
  );

  // north
  pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (core_spi_sclk)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (core_spi_cs_n)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (core_spi_mosi)
  );

  pad_in u_pad_bypass (
    .pad  (bypass),
    .core (core_bypass)
  );

  pad_out u_pad_spi_miso (
    .core (core_spi_miso),
    .pad  (spi_miso)
  );

  pad_out u_pad_irq (
    .core (core_irq),
    .pad  (irq)
  );

  // south
  pad_in u_pad_clk (
    .pad  (clk),
    .core (core_clk)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (core_rst_n)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (core_scan_en)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (core_test_mode)
  );

  // east
  pad_in u_pad_scan_in_0 (
    .pad  (scan_in[0]),
    .core (core_scan_in[0])
  );

  pad_out u_pad_scan_out_0 (
    .core (core_scan_out[0]),
    .pad  (scan_out[0])
  );

  pad_in u_pad_scan_in_1 (
    .pad  (scan_in[1]),
    .core (core_scan_in[1])
  );

  pad_out u_pad_scan_out_1 (
    .core (core_scan_out[1]),
    .pad  (scan_out[1])
  );

  pad_in u_pad_scan_in_2 (
    .pad  (scan_in[2]),
    .core (core_scan_in[2])
  );

  pad_out u_pad_scan_out_2 (
    .core (core_scan_out[2]),
    .pad  (scan_out[2])
  );

  pad_in u_pad_scan_in_3 (
    .pad  (scan_in[3]),
    .core (core_scan_in[3])
  );

  pad_out u_pad_scan_out_3 (
    .core (core_scan_out[3]),
    .pad  (scan_out[3])
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // west
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_w0    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_w0    ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_w0  ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_w1  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_w0  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_w1  ();

  // north
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_n0    ();
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_n1    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_n0    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_n1    ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_n0  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_n0  ();

  // south
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_s0    ();
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_s1    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_s0    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_s1    ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_s0  ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_s1  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_s0  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_s1  ();

  // east
  (* keep *) pad_supply #(.KIND("vdd"))   u_pad_vdd_e0    ();
  (* keep *) pad_supply #(.KIND("vss"))   u_pad_vss_e0    ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_e0  ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_e0  ();

  // ==========================================================================
  // Core
  // ==========================================================================

  afc_core #(
    .LANES (LANES)
  ) u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out),
    .tdm_bclk    (core_tdm_bclk),
    .tdm_fsync   (core_tdm_fsync),
    .tdm_mic_in  (core_tdm_mic_in),
    .tdm_feed_in (core_tdm_feed_in),
    .tdm_mic_out (core_tdm_mic_out),
    .tdm_dac_out (core_tdm_dac_out),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq),
    .bypass      (core_bypass)
  );

endmodule
