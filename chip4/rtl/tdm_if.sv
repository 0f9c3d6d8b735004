// ---------------------------------------------------------------------------
// tdm_if.sv : TDM receive and transmit, frame tick
// ---------------------------------------------------------------------------

module tdm_if (
  // core clock side
  input  logic        clk,
  input  logic        rst_n,         // chip reset, clk domain
  input  logic        tdm_reset,     // CTRL.TDM_RST
  output logic        tick_level,    // synchronized tick toggle
  output logic [95:0] rx_mic,        // d(l) at [24l +: 24], held in bclk
  output logic [23:0] rx_feed,       // f, held in bclk
  input  logic        tx_load,       // handover pulse
  input  logic [95:0] tx_mic,        // e(l) at [24l +: 24], held in clk
  input  logic [23:0] tx_dac,        // x_new, held in clk
  output logic        tx_ready,      // last group taken by the bclk side

  // bit clock side
  input  logic        bclk,
  input  logic        bclk_rst_n,    // chip reset, bclk domain
  input  logic        chip_rst_n,    // reset pad, for the frame reset only
  input  logic        test_mode,
  input  logic        tdm_fsync,
  input  logic        tdm_mic_in,
  input  logic        tdm_feed_in,
  output logic        tdm_mic_out,
  output logic        tdm_dac_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // TDM reset
  logic        tdm_reset_sync;
  logic        frame_rst_n;

  // frame counter
  logic        synced_q;
  logic [7:0]  position_q;
  logic        synced;
  logic [7:0]  position;
  logic        mic_bit;
  logic        feed_bit;
  logic        frame_tick;

  // receive
  logic [95:0] mic_shift_q;
  logic [23:0] feed_shift_q;
  logic [95:0] rx_mic_q;
  logic [23:0] rx_feed_q;
  logic        tick_toggle_q;

  // transmit handover
  logic        tx_toggle_q;
  logic        tx_sync;
  logic        tx_seen_q;
  logic        tx_taken;
  logic [95:0] tx_mic_q;
  logic [23:0] tx_dac_q;

  // transmit shifters
  logic [7:0]  launch;
  logic        launch_first;
  logic        mic_launch;
  logic        dac_launch;
  logic [95:0] mic_group;
  logic [95:0] mic_out_shift_q;
  logic [23:0] dac_out_shift_q;
  logic        mic_out_q;
  logic        dac_out_q;

  // ==========================================================================
  // TDM reset
  // ==========================================================================

  sync2 u_tdm_reset_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (tdm_reset),
    .q     (tdm_reset_sync)
  );

  // Shifters and frame counter only, while the held words and toggles keep
  // the chip reset. The chain takes the reset pad itself, so that its clear
  // is the only register that meets it.
  reset_sync u_frame_reset (
    .clk       (bclk),
    .rst_n     (chip_rst_n),
    .clear     (tdm_reset_sync),
    .test_mode (test_mode),
    .reset_n   (frame_rst_n)
  );

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  // position of the bit sampled at this rising edge
  assign synced   = synced_q | tdm_fsync;
  assign position = tdm_fsync ? 8'd0 : position_q + 8'd1;

  // bits 31 to 8 of slots 0 to 3, slot 0 for the feed
  assign mic_bit    = synced & ~position[7] & (position[4:3] != 2'b11);
  assign feed_bit   = synced & (position[7:5] == 3'd0) & (position[4:3] != 2'b11);
  assign frame_tick = synced & (position == 8'd127);

  always_ff @(posedge bclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      synced_q   <= 1'b0;
      position_q <= 8'd0;
    end else begin
      synced_q   <= synced;
      position_q <= position;
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  always_ff @(posedge bclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      mic_shift_q  <= '0;
      feed_shift_q <= '0;
    end else begin
      if (mic_bit) begin
        mic_shift_q <= {mic_shift_q[94:0], tdm_mic_in};
      end
      if (feed_bit) begin
        feed_shift_q <= {feed_shift_q[22:0], tdm_feed_in};
      end
    end
  end

  // held words and tick toggle
  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      rx_mic_q      <= '0;
      rx_feed_q     <= '0;
      tick_toggle_q <= 1'b0;
    end else if (frame_tick) begin
      rx_mic_q[23:0]  <= mic_shift_q[95:72];
      rx_mic_q[47:24] <= mic_shift_q[71:48];
      rx_mic_q[71:48] <= mic_shift_q[47:24];
      rx_mic_q[95:72] <= mic_shift_q[23:0];
      rx_feed_q       <= feed_shift_q;
      tick_toggle_q   <= ~tick_toggle_q;
    end
  end

  assign rx_mic  = rx_mic_q;
  assign rx_feed = rx_feed_q;

  // ==========================================================================
  // Tick toggle in clk
  // ==========================================================================

  // The core takes a tick from each change of the level, and ignores the
  // changes while CTRL.TDM_RST is set.
  sync2 u_tick_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tick_toggle_q),
    .q     (tick_level)
  );

  // ==========================================================================
  // Transmit handover
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_toggle_q <= 1'b0;
    end else if (tx_load) begin
      tx_toggle_q <= ~tx_toggle_q;
    end
  end

  sync2 u_tx_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (tx_toggle_q),
    .q     (tx_sync)
  );

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      tx_seen_q <= 1'b0;
      tx_mic_q  <= '0;
      tx_dac_q  <= '0;
    end else begin
      tx_seen_q <= tx_sync;
      if (tx_sync != tx_seen_q) begin
        tx_mic_q <= tx_mic;
        tx_dac_q <= tx_dac;
      end
    end
  end

  // The seen level returns to the core as the acknowledge of the group, so
  // that the next handover waits until this one has been taken.
  sync2 u_tx_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_seen_q),
    .q     (tx_taken)
  );

  assign tx_ready = (tx_taken == tx_toggle_q);

  // ==========================================================================
  // Transmit shifters
  // ==========================================================================

  // position launched at this falling edge
  assign launch       = position_q + 8'd1;
  assign launch_first = (launch == 8'd0);
  assign mic_launch   = ~launch[7] & (launch[4:3] != 2'b11);
  assign dac_launch   = (launch[7:5] == 3'd0) & (launch[4:3] != 2'b11);

  // e(0) first, most significant bit first
  assign mic_group = {tx_mic_q[23:0], tx_mic_q[47:24], tx_mic_q[71:48], tx_mic_q[95:72]};

  always_ff @(negedge bclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      mic_out_shift_q <= '0;
      dac_out_shift_q <= '0;
      mic_out_q       <= 1'b0;
      dac_out_q       <= 1'b0;
    end else if (!synced_q) begin
      mic_out_q <= 1'b0;
      dac_out_q <= 1'b0;
    end else if (launch_first) begin
      mic_out_shift_q <= {mic_group[94:0], 1'b0};
      dac_out_shift_q <= {tx_dac_q[22:0], 1'b0};
      mic_out_q       <= mic_group[95];
      dac_out_q       <= tx_dac_q[23];
    end else begin
      if (mic_launch) begin
        mic_out_shift_q <= {mic_out_shift_q[94:0], 1'b0};
      end
      if (dac_launch) begin
        dac_out_shift_q <= {dac_out_shift_q[22:0], 1'b0};
      end
      mic_out_q <= mic_launch & mic_out_shift_q[95];
      dac_out_q <= dac_launch & dac_out_shift_q[23];
    end
  end

  assign tdm_mic_out = mic_out_q;
  assign tdm_dac_out = dac_out_q;

endmodule
