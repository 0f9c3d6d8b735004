// ---------------------------------------------------------------------------
// spi_if.sv : SPI mode 0 slave and register access requests
// ---------------------------------------------------------------------------

module spi_if (
  // SPI side
  input  logic        sclk,          // spi_sclk, or clk in test mode
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // core clock side
  input  logic        clk,
  input  logic        rst_n,         // chip reset, clk domain
  input  logic        test_mode,
  output logic        write_valid,   // one-cycle register write
  output logic [6:0]  access_addr,
  output logic [31:0] write_data,
  input  logic [31:0] read_data      // register at access_addr
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // transfer clear
  logic        cs_sync;
  logic        hold_q;
  logic        shift_rst_n;

  // shifter
  logic [5:0]  bit_count_q;
  logic [7:0]  command_q;
  logic [31:0] data_q;
  logic        command_read;
  logic        read_request;
  logic        write_request;
  logic        reply_load;
  logic        read_window;
  logic        miso_q;

  // request, sclk side
  logic        request_toggle_q;
  logic        request_write_q;
  logic [6:0]  request_addr_q;
  logic [31:0] request_data_q;
  logic        reply_sync;

  // request, clk side
  logic        request_sync;
  logic        request_seen_q;
  logic        request_event;
  logic        write_valid_q;
  logic        read_valid_q;
  logic [6:0]  access_addr_q;
  logic [31:0] write_data_q;
  logic        reply_toggle_q;
  logic [31:0] reply_q;

  // ==========================================================================
  // Transfer clear
  // ==========================================================================

  sync2 u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_sync)
  );

  // Set by the chip reset and kept until spi_cs_n is seen high, so that a
  // transfer running when the reset ends is ignored to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
    end else if (cs_sync) begin
      hold_q <= 1'b0;
    end
  end

  // Released asynchronously by the fall of spi_cs_n, because the first
  // rising edge of sclk already samples bit 0. The hold covers the chip
  // reset.
  assign shift_rst_n = test_mode ? rst_n : ~(spi_cs_n | hold_q);

  // ==========================================================================
  // Shifter
  // ==========================================================================

  // requests at the 8th rising edge (read) and the 40th (write)
  assign command_read  = command_q[7];
  assign read_request  = (bit_count_q == 6'd7) & command_q[6];
  assign write_request = (bit_count_q == 6'd39) & ~command_read;
  assign reply_load    = (bit_count_q == 6'd15) & command_read;

  always_ff @(posedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count_q <= '0;
      command_q   <= '0;
      data_q      <= '0;
    end else begin
      if (bit_count_q != 6'd48) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      if (bit_count_q < 6'd8) begin
        command_q <= {command_q[6:0], spi_mosi};
      end
      if (reply_load) begin
        data_q <= (reply_sync == request_toggle_q) ? reply_q : 32'd0;
      end else begin
        data_q <= {data_q[30:0], spi_mosi};
      end
    end
  end

  // data bit 31 follows the 16th rising edge, bit 0 the 47th
  assign read_window = command_read & (bit_count_q >= 6'd16) & (bit_count_q < 6'd48);

  always_ff @(negedge sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= read_window & data_q[31];
    end
  end

  assign spi_miso = miso_q;

  // ==========================================================================
  // Request, sclk side
  // ==========================================================================

  // Reset by the chip reset alone, because a change made by spi_cs_n would
  // be taken as another request.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_q <= 1'b0;
      request_write_q  <= 1'b0;
      request_addr_q   <= '0;
      request_data_q   <= '0;
    end else if (read_request) begin
      request_toggle_q <= ~request_toggle_q;
      request_write_q  <= 1'b0;
      request_addr_q   <= {command_q[5:0], spi_mosi};
    end else if (write_request) begin
      request_toggle_q <= ~request_toggle_q;
      request_write_q  <= 1'b1;
      request_addr_q   <= command_q[6:0];
      request_data_q   <= {data_q[30:0], spi_mosi};
    end
  end

  sync2 u_reply_sync (
    .clk   (sclk),
    .rst_n (rst_n),
    .d     (reply_toggle_q),
    .q     (reply_sync)
  );

  // ==========================================================================
  // Request, clk side
  // ==========================================================================

  sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  assign request_event = request_sync ^ request_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      write_valid_q  <= 1'b0;
      read_valid_q   <= 1'b0;
      access_addr_q  <= '0;
      write_data_q   <= '0;
    end else begin
      request_seen_q <= request_sync;
      write_valid_q  <= request_event & request_write_q;
      read_valid_q   <= request_event & ~request_write_q;
      if (request_event) begin
        access_addr_q <= request_addr_q;
        write_data_q  <= request_data_q;
      end
    end
  end

  // Every request is answered, so the sclk side can compare the two toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_toggle_q <= 1'b0;
      reply_q        <= '0;
    end else begin
      if (write_valid_q | read_valid_q) begin
        reply_toggle_q <= ~reply_toggle_q;
      end
      if (read_valid_q) begin
        reply_q <= read_data;
      end
    end
  end

  assign write_valid = write_valid_q;
  assign access_addr = access_addr_q;
  assign write_data  = write_data_q;

endmodule
