// ---------------------------------------------------------------------------
// csr.sv : register file, status, interrupt and frame counters
// ---------------------------------------------------------------------------

module csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,           // chip reset

  // register access
  input  logic        write_valid,
  input  logic [6:0]  access_addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,       // register at access_addr

  // control
  output logic        clear_request,   // CTRL.CORE_RST, one cycle
  output logic        tdm_reset,
  output logic        howl_en,
  output logic        shift_en,
  output logic [3:0]  notch_en,
  output logic [63:0] mu,              // lane l at [16l +: 16]
  output logic [31:0] delta,
  output logic [7:0]  shift_setting,
  output logic [23:0] howl_on,
  output logic [23:0] howl_off,
  output logic [7:0]  howl_step,
  output logic [15:0] anf_rho,
  output logic [71:0] notch_c,         // notch n at [18n +: 18]
  output logic [63:0] notch_rho,       // notch n at [16n +: 16]

  // status
  input  logic        frame_end,       // end of a frame's busy time
  input  logic [15:0] frame_cycles,    // its busy cycles
  input  logic        overrun,
  input  logic        saturated,
  input  logic        engage_event,
  input  logic        release_event,
  input  logic        engaged,
  input  logic [17:0] frozen_c,
  input  logic [17:0] anf_coef,
  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN     = 7'h03;
  localparam logic [6:0] ADDR_OVERRUNS   = 7'h04;
  localparam logic [6:0] ADDR_FRAME_LAST = 7'h05;
  localparam logic [6:0] ADDR_FRAME_MAX  = 7'h06;
  localparam logic [6:0] ADDR_HOWL_STATE = 7'h07;
  localparam logic [6:0] ADDR_MU0        = 7'h08;
  localparam logic [6:0] ADDR_DELTA      = 7'h0C;
  localparam logic [6:0] ADDR_SHIFT      = 7'h0D;
  localparam logic [6:0] ADDR_HOWL_ON    = 7'h0E;
  localparam logic [6:0] ADDR_HOWL_OFF   = 7'h0F;
  localparam logic [6:0] ADDR_HOWL_STEP  = 7'h10;
  localparam logic [6:0] ADDR_ANF_RHO    = 7'h11;
  localparam logic [6:0] ADDR_ANF_COEF   = 7'h12;
  localparam logic [6:0] ADDR_NOTCH0_C   = 7'h14;

  localparam logic [31:0] ID_VALUE = {24'hAFC001, 4'd2, 4'(LANES)};

  // reset values
  localparam logic [6:0]  CTRL_RESET      = 7'b0000110;
  localparam logic [15:0] MU_RESET        = 16'h0CCD;
  localparam logic [31:0] DELTA_RESET     = 32'h0002_0000;
  localparam logic [7:0]  SHIFT_RESET     = 8'h50;
  localparam logic [23:0] HOWL_ON_RESET   = 24'h20_0000;
  localparam logic [23:0] HOWL_OFF_RESET  = 24'h08_0000;
  localparam logic [7:0]  HOWL_STEP_RESET = 8'h10;
  localparam logic [15:0] RHO_RESET       = 16'hF852;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic        core_rst_q;
  logic [6:0]  ctrl_q;            // CTRL[7:1]
  logic        irq_pol_q;         // CTRL[8]
  logic [3:0]  status_q;
  logic [3:0]  irq_en_q;
  logic [15:0] overruns_q;
  logic [15:0] frame_last_q;
  logic [15:0] frame_max_q;
  logic [63:0] mu_q;
  logic [31:0] delta_q;
  logic [7:0]  shift_q;
  logic [23:0] howl_on_q;
  logic [23:0] howl_off_q;
  logic [7:0]  howl_step_q;
  logic [15:0] anf_rho_q;
  logic [71:0] notch_c_q;
  logic [63:0] notch_rho_q;
  logic        irq_q;

  logic [3:0]  status_set;
  logic [3:0]  status_clear;

  // ==========================================================================
  // Control and configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_q  <= 1'b0;
      ctrl_q      <= CTRL_RESET;
      irq_pol_q   <= 1'b0;
      irq_en_q    <= '0;
      mu_q        <= {4{MU_RESET}};
      delta_q     <= DELTA_RESET;
      shift_q     <= SHIFT_RESET;
      howl_on_q   <= HOWL_ON_RESET;
      howl_off_q  <= HOWL_OFF_RESET;
      howl_step_q <= HOWL_STEP_RESET;
      anf_rho_q   <= RHO_RESET;
      notch_c_q   <= '0;
      notch_rho_q <= {RHO_RESET, 48'd0};
    end else begin
      core_rst_q <= write_valid & (access_addr == ADDR_CTRL) & write_data[0];
      if (write_valid) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl_q    <= write_data[7:1];
            irq_pol_q <= write_data[8];
          end
          ADDR_IRQ_EN:    irq_en_q    <= write_data[3:0];
          ADDR_DELTA:     delta_q     <= write_data;
          ADDR_SHIFT:     shift_q     <= write_data[7:0];
          ADDR_HOWL_ON:   howl_on_q   <= write_data[23:0];
          ADDR_HOWL_OFF:  howl_off_q  <= write_data[23:0];
          ADDR_HOWL_STEP: howl_step_q <= write_data[7:0];
          ADDR_ANF_RHO:   anf_rho_q   <= write_data[15:0];
          default: ;
        endcase
        for (int n = 0; n < 4; n++) begin
          if (access_addr == ADDR_MU0 + 7'(n)) begin
            mu_q[16*n +: 16] <= write_data[15:0];
          end
          if (access_addr == ADDR_NOTCH0_C + 7'(2*n)) begin
            notch_c_q[18*n +: 18] <= write_data[17:0];
          end
          if (access_addr == ADDR_NOTCH0_C + 7'(2*n + 1)) begin
            notch_rho_q[16*n +: 16] <= write_data[15:0];
          end
        end
      end
    end
  end

  assign clear_request = core_rst_q;
  assign tdm_reset     = ctrl_q[0];
  assign howl_en       = ctrl_q[1];
  assign shift_en      = ctrl_q[2];
  assign notch_en      = ctrl_q[6:3];
  assign mu            = mu_q;
  assign delta         = delta_q;
  assign shift_setting = shift_q;
  assign howl_on       = howl_on_q;
  assign howl_off      = howl_off_q;
  assign howl_step     = howl_step_q;
  assign anf_rho       = anf_rho_q;
  assign notch_c       = notch_c_q;
  assign notch_rho     = notch_rho_q;

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================

  // A bit set by the core in the cycle of a clearing write stays set
  assign status_set   = {saturated, overrun, release_event, engage_event};
  assign status_clear = (write_valid & (access_addr == ADDR_STATUS)) ? write_data[3:0] : 4'd0;

  // IRQ_POL acts ahead of the irq register, so the pin never glitches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
      irq_q    <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      irq_q    <= (|(status_q & irq_en_q)) ^ irq_pol_q;
    end
  end

  assign irq = irq_q;

  // ==========================================================================
  // Frame counters
  // ==========================================================================

  // A write takes priority over the event of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_q   <= '0;
      frame_last_q <= '0;
      frame_max_q  <= '0;
    end else begin
      if (write_valid & (access_addr == ADDR_OVERRUNS)) begin
        overruns_q <= '0;
      end else if (overrun & (overruns_q != 16'hFFFF)) begin
        overruns_q <= overruns_q + 16'd1;
      end

      if (frame_end) begin
        frame_last_q <= frame_cycles;
      end

      if (write_valid & (access_addr == ADDR_FRAME_MAX)) begin
        frame_max_q <= '0;
      end else if (frame_end & (frame_cycles > frame_max_q)) begin
        frame_max_q <= frame_cycles;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    read_data = 32'd0;
    case (access_addr)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_CTRL:       read_data = {23'd0, irq_pol_q, ctrl_q, 1'b0};
      ADDR_STATUS:     read_data = {28'd0, status_q};
      ADDR_IRQ_EN:     read_data = {28'd0, irq_en_q};
      ADDR_OVERRUNS:   read_data = {16'd0, overruns_q};
      ADDR_FRAME_LAST: read_data = {16'd0, frame_last_q};
      ADDR_FRAME_MAX:  read_data = {16'd0, frame_max_q};
      ADDR_HOWL_STATE: read_data = {engaged, 13'd0, frozen_c};
      ADDR_DELTA:      read_data = delta_q;
      ADDR_SHIFT:      read_data = {24'd0, shift_q};
      ADDR_HOWL_ON:    read_data = {8'd0, howl_on_q};
      ADDR_HOWL_OFF:   read_data = {8'd0, howl_off_q};
      ADDR_HOWL_STEP:  read_data = {24'd0, howl_step_q};
      ADDR_ANF_RHO:    read_data = {16'd0, anf_rho_q};
      ADDR_ANF_COEF:   read_data = {{14{anf_coef[17]}}, anf_coef};
      default:         read_data = 32'd0;
    endcase
    for (int n = 0; n < 4; n++) begin
      if (access_addr == ADDR_MU0 + 7'(n)) begin
        read_data = {16'd0, mu_q[16*n +: 16]};
      end
      if (access_addr == ADDR_NOTCH0_C + 7'(2*n)) begin
        read_data = {14'd0, notch_c_q[18*n +: 18]};
      end
      if (access_addr == ADDR_NOTCH0_C + 7'(2*n + 1)) begin
        read_data = {16'd0, notch_rho_q[16*n +: 16]};
      end
    end
  end

endmodule
