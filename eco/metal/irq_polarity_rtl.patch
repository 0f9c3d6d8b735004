diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -65,7 +65,7 @@
   localparam logic [6:0] ADDR_ANF_COEF   = 7'h12;
   localparam logic [6:0] ADDR_NOTCH0_C   = 7'h14;
 
-  localparam logic [31:0] ID_VALUE = {24'hAFC001, 4'd1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'hAFC001, 4'd2, 4'(LANES)};
 
   // reset values
   localparam logic [6:0]  CTRL_RESET      = 7'b0000110;
@@ -83,6 +83,7 @@
 
   logic        core_rst_q;
   logic [6:0]  ctrl_q;            // CTRL[7:1]
+  logic        irq_pol_q;         // CTRL[8]
   logic [3:0]  status_q;
   logic [3:0]  irq_en_q;
   logic [15:0] overruns_q;
@@ -110,6 +111,7 @@
     if (!rst_n) begin
       core_rst_q  <= 1'b0;
       ctrl_q      <= CTRL_RESET;
+      irq_pol_q   <= 1'b0;
       irq_en_q    <= '0;
       mu_q        <= {4{MU_RESET}};
       delta_q     <= DELTA_RESET;
@@ -124,7 +126,10 @@
       core_rst_q <= write_valid & (access_addr == ADDR_CTRL) & write_data[0];
       if (write_valid) begin
         case (access_addr)
-          ADDR_CTRL:      ctrl_q      <= write_data[7:1];
+          ADDR_CTRL: begin
+            ctrl_q    <= write_data[7:1];
+            irq_pol_q <= write_data[8];
+          end
           ADDR_IRQ_EN:    irq_en_q    <= write_data[3:0];
           ADDR_DELTA:     delta_q     <= write_data;
           ADDR_SHIFT:     shift_q     <= write_data[7:0];
@@ -172,13 +177,14 @@
   assign status_set   = {saturated, overrun, release_event, engage_event};
   assign status_clear = (write_valid & (access_addr == ADDR_STATUS)) ? write_data[3:0] : 4'd0;
 
+  // IRQ_POL acts ahead of the irq register, so the pin never glitches
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_q <= '0;
       irq_q    <= 1'b0;
     end else begin
       status_q <= (status_q & ~status_clear) | status_set;
-      irq_q    <= |(status_q & irq_en_q);
+      irq_q    <= (|(status_q & irq_en_q)) ^ irq_pol_q;
     end
   end
 
@@ -221,7 +227,7 @@
     read_data = 32'd0;
     case (access_addr)
       ADDR_ID:         read_data = ID_VALUE;
-      ADDR_CTRL:       read_data = {24'd0, ctrl_q, 1'b0};
+      ADDR_CTRL:       read_data = {23'd0, irq_pol_q, ctrl_q, 1'b0};
       ADDR_STATUS:     read_data = {28'd0, status_q};
       ADDR_IRQ_EN:     read_data = {28'd0, irq_en_q};
       ADDR_OVERRUNS:   read_data = {16'd0, overruns_q};
