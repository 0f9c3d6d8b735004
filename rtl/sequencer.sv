// ---------------------------------------------------------------------------
// sequencer.sv : frame schedule, sweep counter and clear sweeps
// ---------------------------------------------------------------------------

module sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tick_level,      // synchronized frame tick toggle
  input  logic               tdm_reset,       // CTRL.TDM_RST
  input  logic               bypass,          // synchronized strap
  input  logic               clear_request,   // CTRL.CORE_RST pulse
  input  logic        [95:0] mic_words,       // d(m) at [24m+:24], held words
  input  logic        [23:0] feed_word,       // f, held word
  output logic               clear,
  output logic               mem_clear,
  output logic        [9:0]  clear_addr,
  input  logic        [95:0] filter_out,      // y(m) at [24m+:24]
  output logic        [95:0] errors,          // e(m) at [24m+:24]
  output logic               notch_start,
  output logic signed [23:0] feed_sample,
  input  logic               notch_done,
  output logic               shifter_start,
  input  logic               shifter_done,
  input  logic signed [23:0] x_new,
  input  logic               x_clamped,
  output logic               howl_start,
  input  logic               howl_done,
  output logic               step_start,
  output logic        [4:0]  sweep_phase,     // s mod 32
  output logic               powers_valid,    // s >= 2
  input  logic               step_ready,
  input  logic               step_busy,
  output logic               read_valid,      // sweep read stage
  output logic        [10:0] read_tap,
  input  logic               history_done,
  input  logic [LANES-1:0]   lane_done,
  output logic               handover,
  input  logic               handover_ready,  // last group taken by the TDM side
  output logic        [95:0] transmit_mic,    // e(m) at [24m+:24]
  output logic        [23:0] transmit_dac,
  output logic               saturated,       // a clamped word was handed over
  output logic               frame_end,
  output logic        [15:0] frame_cycles,
  output logic               overrun_event
);

  localparam logic [2:0] STATE_START    = 3'd0;
  localparam logic [2:0] STATE_CLEARING = 3'd1;
  localparam logic [2:0] STATE_IDLE     = 3'd2;
  localparam logic [2:0] STATE_FRAME    = 3'd3;
  localparam logic [2:0] STATE_BYPASS   = 3'd4;

  localparam logic [1:0] GROUP_ZERO     = 2'd0;
  localparam logic [1:0] GROUP_PASS     = 2'd1;
  localparam logic [1:0] GROUP_FRAME    = 2'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // state and events
  logic [2:0]       state;
  logic             tick_seen;
  logic             bypass_seen;
  logic             tick_live;
  logic             zero_group;
  logic             stop;
  logic             take;
  logic             pass;
  logic             pass_load;
  logic             finish;

  // transmit group
  logic             group_request;
  logic [1:0]       group_asked;
  logic             group_pending;
  logic [1:0]       group_kind;
  logic [1:0]       group_now;
  logic             group_go;

  // frame progress
  logic [95:0]      received_mic;
  logic             error_load;
  logic             x_ready;
  logic             howl_finished;
  logic             sweep_started;
  logic             sweep_finished;
  logic             history_finished;
  logic [LANES-1:0] lanes_finished;
  logic [15:0]      frame_count;

  // error words
  logic [24:0]      difference [4];
  logic [23:0]      error_next [4];
  logic [3:0]       error_clamped_next;
  logic [3:0]       errors_clamped;

  // ==========================================================================
  // Events
  // ==========================================================================

  // A tick is one change of the synchronized toggle. It is consumed in every
  // cycle, so ticks during a clear, a TDM reset or bypass leave no trace.
  assign tick_live  = (tick_level != tick_seen) && !tdm_reset;
  assign zero_group = clear_request || (bypass != bypass_seen);
  assign stop       = clear_request || bypass;
  assign take       = tick_live && state == STATE_IDLE;
  assign pass       = tick_live && state == STATE_BYPASS && bypass && !zero_group;
  assign finish     = state == STATE_FRAME && !stop && x_ready && howl_finished && sweep_finished
                      && history_finished && &lanes_finished && !step_busy;

  assign clear     = (state == STATE_START) || (state == STATE_BYPASS);
  assign mem_clear = (state == STATE_CLEARING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen     <= 1'b0;
      bypass_seen   <= 1'b0;
      pass_load     <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      tick_seen     <= tick_level;
      bypass_seen   <= bypass;
      pass_load     <= pass;
      overrun_event <= tick_live && state == STATE_FRAME && !stop;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_START;
      clear_addr <= 10'd0;
    end else if (bypass) begin
      state <= STATE_BYPASS;
    end else if (state == STATE_BYPASS || clear_request) begin
      state <= STATE_START;
    end else begin
      case (state)
        STATE_START: begin
          state      <= STATE_CLEARING;
          clear_addr <= 10'd0;
        end
        STATE_CLEARING: begin
          clear_addr <= clear_addr + 10'd1;
          if (clear_addr == 10'd1023) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_FRAME;
          end
        end
        STATE_FRAME: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_START;
        end
      endcase
    end
  end

  // ==========================================================================
  // Sweep index
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_phase  <= 5'd0;
      powers_valid <= 1'b0;
    end else if (clear) begin
      sweep_phase  <= 5'd0;
      powers_valid <= 1'b0;
    end else if (finish) begin
      sweep_phase <= sweep_phase + 5'd1;
      if (sweep_phase == 5'd1) begin
        powers_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Frame schedule
  // ==========================================================================

  // received words, taken once per tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_mic <= 96'd0;
      feed_sample  <= 24'sd0;
    end else if (take || pass) begin
      received_mic <= mic_words;
      feed_sample  <= feed_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_start   <= 1'b0;
      shifter_start <= 1'b0;
      howl_start    <= 1'b0;
      step_start    <= 1'b0;
      error_load    <= 1'b0;
    end else if (stop) begin
      notch_start   <= 1'b0;
      shifter_start <= 1'b0;
      howl_start    <= 1'b0;
      step_start    <= 1'b0;
      error_load    <= 1'b0;
    end else begin
      notch_start   <= take;
      error_load    <= take;
      step_start    <= error_load;
      shifter_start <= notch_done && state == STATE_FRAME;
      howl_start    <= shifter_done && state == STATE_FRAME;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_ready          <= 1'b0;
      howl_finished    <= 1'b0;
      sweep_started    <= 1'b0;
      sweep_finished   <= 1'b0;
      history_finished <= 1'b0;
      lanes_finished   <= '0;
      read_valid       <= 1'b0;
      read_tap         <= 11'd0;
    end else if (stop || take) begin
      x_ready          <= 1'b0;
      howl_finished    <= 1'b0;
      sweep_started    <= 1'b0;
      sweep_finished   <= 1'b0;
      history_finished <= 1'b0;
      lanes_finished   <= '0;
      read_valid       <= 1'b0;
      read_tap         <= 11'd0;
    end else if (state == STATE_FRAME) begin
      x_ready          <= x_ready || shifter_done;
      howl_finished    <= howl_finished || howl_done;
      history_finished <= history_finished || history_done;
      lanes_finished   <= lanes_finished | lane_done;
      if (step_ready && x_ready && !sweep_started) begin
        sweep_started <= 1'b1;
        read_valid    <= 1'b1;
        read_tap      <= 11'd0;
      end else if (read_valid) begin
        read_tap <= read_tap + 11'd1;
        if (read_tap == 11'd2047) begin
          read_valid     <= 1'b0;
          sweep_finished <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      difference[m] = {received_mic[24 * m + 23], received_mic[24 * m +: 24]}
                      - {filter_out[24 * m + 23], filter_out[24 * m +: 24]};
      error_clamped_next[m] = difference[m][24] != difference[m][23];
      if (error_clamped_next[m]) begin
        error_next[m] = {difference[m][24], {23{!difference[m][24]}}};
      end else begin
        error_next[m] = difference[m][23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors         <= 96'd0;
      errors_clamped <= 4'd0;
    end else if (clear) begin
      errors         <= 96'd0;
      errors_clamped <= 4'd0;
    end else if (error_load) begin
      for (int m = 0; m < 4; m++) begin
        errors[24 * m +: 24] <= error_next[m];
      end
      errors_clamped <= error_clamped_next;
    end
  end

  // ==========================================================================
  // Transmit group
  // ==========================================================================

  // The held words are reset by the chip reset alone. A clear and each edge
  // of the bypass strap hand over an all-zero group.
  assign group_request = zero_group || pass_load || (shifter_done && state == STATE_FRAME);
  assign group_asked   = zero_group ? GROUP_ZERO : (pass_load ? GROUP_PASS : GROUP_FRAME);
  assign group_now     = group_request ? group_asked : group_kind;

  // A group waits while the one before it is still on its way to the TDM
  // side, so the toggle never changes twice within a bit clock period and
  // the held words stay put until they are taken. The newest group wins,
  // because only one group can be launched in a frame.
  assign group_go = (group_request || group_pending) && handover_ready && !handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pending <= 1'b0;
      group_kind    <= GROUP_ZERO;
    end else begin
      group_pending <= (group_request || group_pending) && !group_go;
      group_kind    <= group_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover     <= 1'b0;
      saturated    <= 1'b0;
      transmit_mic <= 96'd0;
      transmit_dac <= 24'd0;
    end else begin
      handover  <= group_go;
      saturated <= group_go && group_now == GROUP_FRAME && (|errors_clamped || x_clamped);
      if (group_go) begin
        case (group_now)
          GROUP_PASS: begin
            transmit_mic <= received_mic;
            transmit_dac <= feed_sample;
          end
          GROUP_FRAME: begin
            transmit_mic <= errors;
            transmit_dac <= x_new;
          end
          default: begin
            transmit_mic <= 96'd0;
            transmit_dac <= 24'd0;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Busy cycles
  // ==========================================================================

  // The count runs from the tick cycle through the cycle that ends the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count  <= 16'd0;
      frame_cycles <= 16'd0;
      frame_end    <= 1'b0;
    end else begin
      frame_end <= finish;
      if (take) begin
        frame_count <= 16'd1;
      end else if (state == STATE_FRAME) begin
        frame_count <= frame_count + 16'd1;
      end
      if (finish) begin
        frame_cycles <= frame_count + 16'd1;
      end
    end
  end

endmodule
