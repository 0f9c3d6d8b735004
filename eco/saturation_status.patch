diff -ruN a/rtl/afc_core.sv b/rtl/afc_core.sv
--- a/rtl/afc_core.sv
+++ b/rtl/afc_core.sv
@@ -92,6 +92,7 @@
   logic                    frame_end;
   logic [15:0]             frame_cycles;
   logic                    overrun_event;
+  logic                    saturated;
 
   // forward path and detector
   logic [3:0]              notch_en_used;
@@ -100,6 +101,7 @@
   logic signed [23:0]      notch_result;
   logic                    shifter_done;
   logic signed [23:0]      x_new;
+  logic                    x_clamped;
   logic                    notch3_en;
   logic signed [17:0]      notch3_c;
   logic                    engage_event;
@@ -240,6 +242,7 @@
     .frame_end     (frame_end),
     .frame_cycles  (frame_cycles),
     .overrun       (overrun_event),
+    .saturated     (saturated),
     .engage_event  (engage_event),
     .release_event (release_event),
     .engaged       (engaged),
@@ -274,6 +277,7 @@
     .shifter_start  (shifter_start),
     .shifter_done   (shifter_done),
     .x_new          (x_new),
+    .x_clamped      (x_clamped),
     .howl_start     (howl_start),
     .howl_done      (howl_done),
     .step_start     (step_start),
@@ -289,6 +293,7 @@
     .handover_ready (handover_ready),
     .transmit_mic   (transmit_mic),
     .transmit_dac   (transmit_dac),
+    .saturated      (saturated),
     .frame_end      (frame_end),
     .frame_cycles   (frame_cycles),
     .overrun_event  (overrun_event)
@@ -324,7 +329,8 @@
     .shift_en      (shift_en),
     .shift_setting (shift_setting),
     .done          (shifter_done),
-    .x_new         (x_new)
+    .x_new         (x_new),
+    .x_clamped     (x_clamped)
   );
 
   howl_detect u_howl_detect (
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -34,6 +34,7 @@
   input  logic        frame_end,       // end of a frame's busy time
   input  logic [15:0] frame_cycles,    // its busy cycles
   input  logic        overrun,
+  input  logic        saturated,
   input  logic        engage_event,
   input  logic        release_event,
   input  logic        engaged,
@@ -64,7 +65,7 @@
   localparam logic [6:0] ADDR_ANF_COEF   = 7'h12;
   localparam logic [6:0] ADDR_NOTCH0_C   = 7'h14;
 
-  localparam logic [31:0] ID_VALUE = {24'hAFC001, 4'd0, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'hAFC001, 4'd1, 4'(LANES)};
 
   // reset values
   localparam logic [6:0]  CTRL_RESET      = 7'b0000110;
@@ -82,8 +83,8 @@
 
   logic        core_rst_q;
   logic [6:0]  ctrl_q;            // CTRL[7:1]
-  logic [2:0]  status_q;
-  logic [2:0]  irq_en_q;
+  logic [3:0]  status_q;
+  logic [3:0]  irq_en_q;
   logic [15:0] overruns_q;
   logic [15:0] frame_last_q;
   logic [15:0] frame_max_q;
@@ -98,8 +99,8 @@
   logic [63:0] notch_rho_q;
   logic        irq_q;
 
-  logic [2:0]  status_set;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_set;
+  logic [3:0]  status_clear;
 
   // ==========================================================================
   // Control and configuration
@@ -124,7 +125,7 @@
       if (write_valid) begin
         case (access_addr)
           ADDR_CTRL:      ctrl_q      <= write_data[7:1];
-          ADDR_IRQ_EN:    irq_en_q    <= write_data[2:0];
+          ADDR_IRQ_EN:    irq_en_q    <= write_data[3:0];
           ADDR_DELTA:     delta_q     <= write_data;
           ADDR_SHIFT:     shift_q     <= write_data[7:0];
           ADDR_HOWL_ON:   howl_on_q   <= write_data[23:0];
@@ -168,8 +169,8 @@
   // ==========================================================================
 
   // A bit set by the core in the cycle of a clearing write stays set
-  assign status_set   = {overrun, release_event, engage_event};
-  assign status_clear = (write_valid & (access_addr == ADDR_STATUS)) ? write_data[2:0] : 3'd0;
+  assign status_set   = {saturated, overrun, release_event, engage_event};
+  assign status_clear = (write_valid & (access_addr == ADDR_STATUS)) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -221,8 +222,8 @@
     case (access_addr)
       ADDR_ID:         read_data = ID_VALUE;
       ADDR_CTRL:       read_data = {24'd0, ctrl_q, 1'b0};
-      ADDR_STATUS:     read_data = {29'd0, status_q};
-      ADDR_IRQ_EN:     read_data = {29'd0, irq_en_q};
+      ADDR_STATUS:     read_data = {28'd0, status_q};
+      ADDR_IRQ_EN:     read_data = {28'd0, irq_en_q};
       ADDR_OVERRUNS:   read_data = {16'd0, overruns_q};
       ADDR_FRAME_LAST: read_data = {16'd0, frame_last_q};
       ADDR_FRAME_MAX:  read_data = {16'd0, frame_max_q};
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -24,6 +24,7 @@
   output logic               shifter_start,
   input  logic               shifter_done,
   input  logic signed [23:0] x_new,
+  input  logic               x_clamped,
   output logic               howl_start,
   input  logic               howl_done,
   output logic               step_start,
@@ -39,6 +40,7 @@
   input  logic               handover_ready,  // last group taken by the TDM side
   output logic        [95:0] transmit_mic,    // e(m) at [24m+:24]
   output logic        [23:0] transmit_dac,
+  output logic               saturated,       // a clamped word was handed over
   output logic               frame_end,
   output logic        [15:0] frame_cycles,
   output logic               overrun_event
@@ -92,6 +94,8 @@
   // error words
   logic [24:0]      difference [4];
   logic [23:0]      error_next [4];
+  logic [3:0]       error_clamped_next;
+  logic [3:0]       errors_clamped;
 
   // ==========================================================================
   // Events
@@ -267,7 +271,8 @@
     for (int m = 0; m < 4; m++) begin
       difference[m] = {received_mic[24 * m + 23], received_mic[24 * m +: 24]}
                       - {filter_out[24 * m + 23], filter_out[24 * m +: 24]};
-      if (difference[m][24] != difference[m][23]) begin
+      error_clamped_next[m] = difference[m][24] != difference[m][23];
+      if (error_clamped_next[m]) begin
         error_next[m] = {difference[m][24], {23{!difference[m][24]}}};
       end else begin
         error_next[m] = difference[m][23:0];
@@ -277,13 +282,16 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      errors <= 96'd0;
+      errors         <= 96'd0;
+      errors_clamped <= 4'd0;
     end else if (clear) begin
-      errors <= 96'd0;
+      errors         <= 96'd0;
+      errors_clamped <= 4'd0;
     end else if (error_load) begin
       for (int m = 0; m < 4; m++) begin
         errors[24 * m +: 24] <= error_next[m];
       end
+      errors_clamped <= error_clamped_next;
     end
   end
 
@@ -316,10 +324,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       handover     <= 1'b0;
+      saturated    <= 1'b0;
       transmit_mic <= 96'd0;
       transmit_dac <= 24'd0;
     end else begin
-      handover <= group_go;
+      handover  <= group_go;
+      saturated <= group_go && group_now == GROUP_FRAME && (|errors_clamped || x_clamped);
       if (group_go) begin
         case (group_now)
           GROUP_PASS: begin
diff -ruN a/rtl/shifter.sv b/rtl/shifter.sv
--- a/rtl/shifter.sv
+++ b/rtl/shifter.sv
@@ -11,7 +11,8 @@
   input  logic               shift_en,
   input  logic        [7:0]  shift_setting,
   output logic               done,
-  output logic signed [23:0] x_new
+  output logic signed [23:0] x_new,
+  output logic               x_clamped     // x_new was clamped by the mixer's saturation
 );
 
   // schedule, in cycles after start
@@ -94,6 +95,7 @@
   logic signed [47:0] accumulator;
   logic signed [47:0] accumulator_base;
   logic signed [23:0] rounded_sum;
+  logic               sum_clamped;
   logic signed [23:0] centre;
   logic signed [23:0] quadrature;
   logic               mix_done;
@@ -418,12 +420,14 @@
     end else begin
       accumulator_base = accumulator;
     end
+    sum_clamped = 1'b1;
     if (!accumulator[47] && accumulator[46:40] != 7'b0000000) begin
       rounded_sum = 24'sh7f_ffff;
     end else if (accumulator[47] && accumulator[46:40] != 7'b1111111) begin
       rounded_sum = 24'sh80_0000;
     end else begin
       rounded_sum = accumulator[40:17];
+      sum_clamped = 1'b0;
     end
   end
 
@@ -460,14 +464,17 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      x_new <= 24'sd0;
-      done  <= 1'b0;
+      x_new     <= 24'sd0;
+      x_clamped <= 1'b0;
+      done      <= 1'b0;
     end else if (clear) begin
-      x_new <= 24'sd0;
-      done  <= 1'b0;
+      x_new     <= 24'sd0;
+      x_clamped <= 1'b0;
+      done      <= 1'b0;
     end else begin
       if (mix_done) begin
-        x_new <= shift_enable_frame ? rounded_sum : centre;
+        x_new     <= shift_enable_frame ? rounded_sum : centre;
+        x_clamped <= shift_enable_frame && sum_clamped;
       end
       done <= mix_done;
     end
