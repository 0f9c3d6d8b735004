diff -ruN a/tests/netlist/four_state_tb.sv b/tests/netlist/four_state_tb.sv
--- a/tests/netlist/four_state_tb.sv
+++ b/tests/netlist/four_state_tb.sv
@@ -219,34 +219,52 @@
   end
 
   // ==========================================================================
-  // SPI read of the ID register in the second frame
+  // SPI read of the ID register in the second frame, then irq at both
+  // settings of CTRL.IRQ_POL
   // ==========================================================================
 
+  localparam logic [31:0] CTRL_RESET = 32'h0000_000C;
+  localparam logic [31:0] IRQ_POL    = 32'h0000_0100;
+
   logic [31:0] id_word = 'x;
+  logic [2:0]  irq_levels = 'x;
   bit          spi_done = 1'b0;
 
-  initial begin : spi_master
-    logic [47:0] mosi_bits;
-    logic [47:0] miso_bits;
-    wait (frames_sent == 1);
-    mosi_bits = {1'b1, 7'h00, 8'hFF, 32'h0};
+  task automatic transfer(input int length, input logic [47:0] mosi_bits,
+                          output logic [47:0] miso_bits);
     miso_bits = '0;
     spi_cs_n = 1'b0;
     spi_mosi = mosi_bits[47];
-    for (int bit_index = 1; bit_index <= 48; bit_index++) begin
+    for (int bit_index = 1; bit_index <= length; bit_index++) begin
       #(SCLK_HALF_NS);
       spi_sclk = 1'b1;
       miso_bits = {miso_bits[46:0], spi_miso};
       #(SCLK_HALF_NS);
       spi_sclk = 1'b0;
-      if (bit_index < 48) begin
+      if (bit_index < length) begin
         spi_mosi = mosi_bits[47 - bit_index];
       end
     end
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
+    #(4.0 * SCLK_HALF_NS);
+  endtask
+
+  initial begin : spi_master
+    logic [47:0] miso_bits;
+    wait (frames_sent == 1);
+    transfer(48, {1'b1, 7'h00, 8'hFF, 32'h0}, miso_bits);
     id_word = miso_bits[31:0];
     $display("[%0.3f us] ID read as %08h", $realtime / 1000.0, id_word);
+
+    // IRQ_EN is 0, so irq shows the idle level of each setting
+    irq_levels[0] = irq;
+    transfer(40, {1'b0, 7'h01, CTRL_RESET | IRQ_POL, 8'h00}, miso_bits);
+    irq_levels[1] = irq;
+    transfer(40, {1'b0, 7'h01, CTRL_RESET, 8'h00}, miso_bits);
+    irq_levels[2] = irq;
+    $display("[%0.3f us] irq %b with IRQ_POL 0, %b with 1, %b with 0 again",
+             $realtime / 1000.0, irq_levels[0], irq_levels[1], irq_levels[2]);
     spi_done = 1'b1;
   end
 
@@ -267,8 +285,12 @@
     #1000.0;
 
     // the checks above must not pass on a chip that did nothing
-    if (id_word[31:4] !== 28'hAFC0011) begin
-      fail($sformatf("ID read as %08h, expected AFC0011 in bits 31 to 4", id_word));
+    if (id_word[31:4] !== 28'hAFC0012) begin
+      fail($sformatf("ID read as %08h, expected AFC0012 in bits 31 to 4", id_word));
+    end
+    if (irq_levels !== 3'b010) begin
+      fail($sformatf("irq %b, %b, %b at IRQ_POL 0, 1, 0, expected 0, 1, 0", irq_levels[0],
+                     irq_levels[1], irq_levels[2]));
     end
     for (int slot = 0; slot < 4; slot++) begin
       if (received_microphones[slot] !== {first_microphones[slot][31:8], 8'h00}) begin
