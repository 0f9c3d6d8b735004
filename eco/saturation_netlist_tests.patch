diff -ruN a/tests/netlist/four_state_tb.sv b/tests/netlist/four_state_tb.sv
--- a/tests/netlist/four_state_tb.sv
+++ b/tests/netlist/four_state_tb.sv
@@ -267,8 +267,8 @@
     #1000.0;
 
     // the checks above must not pass on a chip that did nothing
-    if (id_word[31:4] !== 28'hAFC0010) begin
-      fail($sformatf("ID read as %08h, expected AFC0010 in bits 31 to 4", id_word));
+    if (id_word[31:4] !== 28'hAFC0011) begin
+      fail($sformatf("ID read as %08h, expected AFC0011 in bits 31 to 4", id_word));
     end
     for (int slot = 0; slot < 4; slot++) begin
       if (received_microphones[slot] !== {first_microphones[slot][31:8], 8'h00}) begin
