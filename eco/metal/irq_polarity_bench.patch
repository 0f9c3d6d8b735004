diff -ruN a/tb/afc_chip_tb.sv b/tb/afc_chip_tb.sv
--- a/tb/afc_chip_tb.sv
+++ b/tb/afc_chip_tb.sv
@@ -19,8 +19,8 @@
   localparam int OPERATION_WORDS = 8;
   localparam int MAX_OPERATIONS  = 4096;
 
-  // The vectors of release 1.1 are written into the patched copy
-  localparam string CASES = "build/eco/src/tests/cases/";
+  // The vectors of release 1.2 are written into the patched copy
+  localparam string CASES = "build/metal/src/tests/cases/";
 
   // frame check modes
   localparam int EXACT        = 0;
@@ -41,14 +41,19 @@
   localparam int OP_FIGURE     = 7;
   localparam int OP_READ_RESET = 8;
   localparam int OP_TEST_MODE  = 9;
+  localparam int OP_IRQ        = 10;
 
   // Word 7 of an operation is the compare mask of a read, and of any other
   // kind the delay in ps from its position to its start. A delayed SPI
   // transfer times its own edges, 50 ns apart, instead of the sclk grid.
+  // An irq check compares the pin with data bit 0 and, with IRQ_COUNT,
+  // the number of its changes since the last irq check with the expected
+  // word.
 
   // operation flags
   localparam int EARLY_CS      = 1 << 0;
   localparam int CHAIN         = 1 << 1;
+  localparam int IRQ_COUNT     = 1 << 2;
   localparam int NONZERO       = 1 << 3;
   localparam int BEFORE_TICK   = 1 << 4;
   localparam int ABORT_SHIFT   = 8;
@@ -528,6 +533,15 @@
 
   bit operations_done = 1'b0;
 
+  // every change of irq after the reset at start, even a pulse of a cycle
+  int irq_changes = 0;
+
+  always @(irq) begin
+    if (reset_done) begin
+      irq_changes++;
+    end
+  end
+
   function automatic logic [31:0] operation_word(int operation, int index);
     return operation_words[1 + operation * OPERATION_WORDS + index];
   endfunction
@@ -639,6 +653,18 @@
         test_mode = data[0];
       end
 
+      OP_IRQ: begin
+        if (irq !== data[0]) begin
+          mismatch($sformatf("operation %0d (frame %0d): irq expected %0d got %b",
+                             index, frame, data[0], irq));
+        end
+        if ((flags & IRQ_COUNT) != 0 && irq_changes != int'(expected)) begin
+          mismatch($sformatf("operation %0d (frame %0d): irq changed %0d times, expected %0d",
+                             index, frame, irq_changes, expected));
+        end
+        irq_changes = 0;
+      end
+
       OP_CLOCK: begin
         core_period_ns = data == 0 ? period_ns : real'(data) / 1000.0;
         $display("[%0.3f us] core clock %0.3f ns", $realtime / 1000.0, core_period_ns);
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -4,6 +4,7 @@
 # -----------------------------------------------------------------------------
 
 import argparse
+import copy
 import math
 import pathlib
 import sys
@@ -43,10 +44,12 @@
 OP_FIGURE     = 7
 OP_READ_RESET = 8
 OP_TEST_MODE  = 9
+OP_IRQ        = 10
 
 # operation flags
 EARLY_CS      = 1 << 0           # spi_cs_n rises 10 ns after the last rising edge
 CHAIN         = 1 << 1           # starts after the previous operation, shortest gap
+IRQ_COUNT     = 1 << 2           # irq check also counts the changes since the last one
 NONZERO       = 1 << 3           # read value must not be 0
 BEFORE_TICK   = 1 << 4           # must end before position 122 of its frame
 ABORT_SHIFT   = 8                # [15:8] rising edges before spi_cs_n rises, 0 = all
@@ -91,6 +94,7 @@
 TDM_RST  = 1 << 1
 HOWL_EN  = 1 << 2
 SHIFT_EN = 1 << 3
+IRQ_POL  = 1 << 8
 
 # STATUS and IRQ_EN fields
 STATUS_ENGAGE    = 1 << 0
@@ -171,6 +175,7 @@
         self.frame_irq = None
         self.frame_open = False
         self.played = []
+        self.irq_checked = None
 
     # -------------------------------------------------------------------------
     # Operations
@@ -254,6 +259,17 @@
     def set_test_mode(self, level, position):
         self.add(self.current(), position, OP_TEST_MODE, 0, 0, int(level))
 
+    def check_irq(self, position, pulses=None):
+        # The pin against the model. With pulses, its changes since the last
+        # check are counted too: one for a new level and two for each pulse.
+        level = int(self.chip.irq)
+        flags = changes = 0
+        if pulses is not None:
+            flags = IRQ_COUNT
+            changes = int(level != self.irq_checked) + 2 * pulses
+        self.irq_checked = level
+        self.add(self.current(), position, OP_IRQ, flags, 0, level, changes)
+
     def place_after_tick(self, kind, time_ns, address=0, data=0):
         # An operation that starts time_ns after the rising BCLK edge of the
         # tick, as a position and a delay in ps. The model is not changed.
@@ -447,7 +463,7 @@
     return result
 
 
-def settings(scenario, shift=0x70):
+def settings(scenario, shift=0x70, polarity=0):
     # a large delta keeps partition 0 from being held in a short run
     scenario.write(DELTA, FULL_MASK)
     scenario.write(MU0, 0x2000)
@@ -457,7 +473,7 @@
     scenario.write(SHIFT, shift)
     scenario.write(NOTCH_C[0], notch_coefficient(2500))
     scenario.write(NOTCH_RHO[0], 0xF000)
-    scenario.write(CTRL, HOWL_EN | SHIFT_EN | notch_enable(0b0001))
+    scenario.write(CTRL, HOWL_EN | SHIFT_EN | notch_enable(0b0001) | polarity)
 
 
 # =============================================================================
@@ -551,8 +567,8 @@
             else:
                 scenario.read_all(EARLY_CS | CHAIN, counters=True)
 
-    # CORE_RST reads 0 and leaves registers; TDM_RST reads back
-    scenario.write(CTRL, 0xFF, EARLY_CS | CHAIN)
+    # CORE_RST reads 0 and leaves registers; TDM_RST and IRQ_POL read back
+    scenario.write(CTRL, 0x1FF, EARLY_CS | CHAIN)
     scenario.read(CTRL, CHAIN)
     scenario.write(CTRL, 0x0C, CHAIN)
     scenario.read_all(CHAIN, counters=True)
@@ -605,7 +621,7 @@
 
 def reset_chip(lanes):
     scenario = Scenario("reset_chip", lanes, 303)
-    settings(scenario)
+    settings(scenario, polarity=IRQ_POL)
     traffic(scenario, 8)
 
     # Reset in the middle of the sweep. test_mode rises and falls inside the
@@ -665,9 +681,10 @@
         scenario.close()
 
     # the clear starts before the tick, which is then ignored, and clears
-    # the detector but no register
+    # the detector but no register. IRQ_POL, written with CORE_RST, holds
+    # irq high from here to the handover sweep.
     scenario.open(echo(scenario, ECHO_PATHS), 0)
-    scenario.write(CTRL, CORE_RST | HOWL_EN | SHIFT_EN | notch_enable(0b0001))
+    scenario.write(CTRL, CORE_RST | HOWL_EN | SHIFT_EN | notch_enable(0b0001) | IRQ_POL)
     scenario.read(ANF_COEF)
     scenario.read(HOWL_STATE)
     scenario.read(MU0)
@@ -1005,6 +1022,11 @@
     scenario.open(signals.mixed_microphones(index), tone(index, 900, 0.3))
     scenario.set_clock(0, 90)
     scenario.close()
+
+    # OVERRUN with IRQ_POL 1 holds irq low, and its clear raises it
+    scenario.open(signals.mixed_microphones(index), tone(index, 900, 0.3))
+    scenario.write(CTRL, 0x0C | IRQ_POL)
+    scenario.close()
     scenario.open(signals.mixed_microphones(index + 1), tone(index + 1, 900, 0.3))
     scenario.write(STATUS, STATUS_OVERRUN)
     scenario.close()
@@ -1030,7 +1052,7 @@
 
 def bypass(lanes):
     scenario = Scenario("bypass", lanes, 909)
-    settings(scenario)
+    settings(scenario, polarity=IRQ_POL)
     traffic(scenario, 6)
     signals = scenario.signals
 
@@ -1086,24 +1108,29 @@
         since_engage = index - engaged_at if engaged_at is not None else None
         since_release = index - released_at if released_at is not None else None
         if since_release is not None:
-            # clear the two status bits one at a time, then hand notch 3
-            # back to its registers
+            # RELEASE alone raises irq with IRQ_POL back at 0. Clear the two
+            # status bits one at a time, then hand notch 3 back to its
+            # registers.
             actions = {
                 1: ("read", STATUS),
-                2: ("write", STATUS, STATUS_RELEASE),
-                3: ("read", STATUS),
-                4: ("write", STATUS, STATUS_ENGAGE),
-                5: ("read", HOWL_STATE),
-                6: ("write", CTRL, SHIFT_EN | notch_enable(0b1000)),
-                7: ("write", NOTCH_RHO[3], 0xF800),
-                8: ("read", NOTCH_C[3]),
+                2: ("write", CTRL, HOWL_EN | SHIFT_EN),
+                3: ("write", STATUS, STATUS_RELEASE),
+                4: ("read", STATUS),
+                5: ("write", STATUS, STATUS_ENGAGE),
+                6: ("read", HOWL_STATE),
+                7: ("write", CTRL, SHIFT_EN | notch_enable(0b1000)),
+                8: ("write", NOTCH_RHO[3], 0xF800),
+                9: ("read", NOTCH_C[3]),
             }
         elif since_engage is not None:
-            # the detector owns notch 3 while it is engaged
+            # The detector owns notch 3 while it is engaged. With IRQ_POL 1,
+            # ENGAGE holds irq low, and RELEASE alone will.
             actions = {
                 1: ("read", HOWL_STATE),
                 2: ("write", NOTCH_C[3], notch_coefficient(1000)),
                 3: ("read", STATUS),
+                4: ("write", CTRL, HOWL_EN | SHIFT_EN | IRQ_POL),
+                5: ("write", IRQ_EN, STATUS_RELEASE),
             }
         else:
             actions = {}
@@ -1125,7 +1152,7 @@
             released_at = index
         if released_at is not None and index >= released_at + 10:
             break
-    if engaged_at is None or released_at is None:
+    if engaged_at is None or released_at is None or released_at - engaged_at <= 5:
         raise RuntimeError(f"howl: engage at {engaged_at}, release at {released_at}")
     scenario.finish()
     print(f"howl: engaged in frame {engaged_at}, released in frame {released_at}")
@@ -1170,11 +1197,14 @@
         microphones = [full, -full - 1, swing, -1 - swing]
         scenario.frame(microphones, 1 << 18)
 
-    # SATURATED from each error alone, its meetings, then from the DAC
+    # SATURATED from each error alone, its meetings with IRQ_POL and with
+    # STATUS writes, then from the DAC
     held = hold_estimates(scenario)
     clamp_each_error(scenario, held)
+    polarity_meetings(scenario, held)
     status_meetings(scenario, held)
     clamp_dac(scenario)
+    bypass_at_handover(scenario)
     scenario.finish()
     return scenario
 
@@ -1189,8 +1219,11 @@
 DC_FEED        = 1 << 18
 HOLD_DELTA     = 1 << 26
 
-# STATUS is read early in a frame and cleared before its tick
-EARLY_READ = 40
+# STATUS is read early in a frame and cleared before its tick. irq is
+# checked ahead of that read, and ahead of a meeting's write.
+EARLY_READ      = 40
+EARLY_IRQ       = 20
+IRQ_BEFORE_TICK = 96
 
 
 class HeldWords:
@@ -1305,35 +1338,84 @@
 SHIFT_ON_FRAME    = 34
 MEETING_READ      = 8
 
+# Pulses of irq between the check before a meeting's write and the check
+# in the next frame, with SATURATED enabled. A write of 1 to SATURATED in
+# the cycle after the set makes a pulse of one cycle. The write of the
+# clear that follows the handover lands a cycle before the set, so the
+# change of IRQ_POL that it carries makes a pulse of one cycle too. The
+# clear that drops the group leaves the change of IRQ_POL alone.
+MEETING_PULSES = {SET_BEFORE: 0, SET_SAME: 0, SET_AFTER: 1, CLEAR_AFTER: 1, CLEAR_SAME: 0}
+
 
 def meeting(scenario, kind, edge_cycles, control=0):
-    # the frame is taken before or after the write, as the outcome needs
+    # The frame is taken before or after the write, as the outcome needs.
+    # The write lands after the frame's irq check, which sees the level
+    # before it.
     time_ns = edge_cycles * CORE_NS - WRITE_EDGE_NS
     chip = scenario.chip
+    level = int(chip.irq)
     if kind in (SET_BEFORE, SET_SAME, SET_AFTER):
         scenario.place_after_tick(OP_WRITE, time_ns, STATUS, STATUS_SATURATED)
         if kind == SET_AFTER:
-            scenario.close()
+            scenario.close(irq=level)
             chip.write(STATUS, STATUS_SATURATED)
         else:
             chip.write(STATUS, STATUS_SATURATED)
-            scenario.close()
+            scenario.close(irq=level)
     else:
         scenario.place_after_tick(OP_WRITE, time_ns, CTRL, CORE_RST | control)
         if kind == CLEAR_AFTER:
-            scenario.close()
+            scenario.close(irq=level)
             chip.write(CTRL, CORE_RST | control)
         else:
             chip.write(CTRL, CORE_RST | control)
-            scenario.close("ignored")
+            scenario.close("ignored", irq=level)
 
 
 def status_meetings(scenario, held):
+    # IRQ_POL is 1 from the meetings before, and the clear writes it back
+    # to 0
     for attempt, (kind, edge_cycles) in enumerate(STATUS_MEETINGS):
         microphone = attempt % 4
         scenario.open(held.clamping(microphone), DC_FEED)
+        scenario.check_irq(IRQ_BEFORE_TICK, 0)
         meeting(scenario, kind, edge_cycles)
         scenario.open(held.quiet, DC_FEED)
+        scenario.check_irq(EARLY_IRQ, MEETING_PULSES[kind])
+        read_and_clear(scenario)
+        scenario.close()
+
+
+# Writes of CTRL that change IRQ_POL as SATURATED is set, timed as the
+# meetings above. A change in the cycle of the set leaves irq as it was,
+# and one a cycle before or after it makes a pulse of one cycle. IRQ_POL
+# changes at every attempt, so irq is at the same level before and after
+# it. Seven attempts, 14 frames, keep the phase of the meetings that
+# follow to within 0.04 cycles.
+POLARITY_BEFORE = "polarity before"
+POLARITY_SAME   = "polarity same"
+POLARITY_AFTER  = "polarity after"
+
+POLARITY_MEETINGS = [(POLARITY_SAME, 76.30), (POLARITY_BEFORE, 75.02), (POLARITY_AFTER, 76.74),
+                     (POLARITY_SAME, 76.46), (POLARITY_BEFORE, 75.17), (POLARITY_AFTER, 76.89),
+                     (POLARITY_SAME, 75.61)]
+POLARITY_PULSES   = {POLARITY_BEFORE: 1, POLARITY_SAME: 0, POLARITY_AFTER: 1}
+
+
+def polarity_meetings(scenario, held):
+    chip = scenario.chip
+    polarity = 0
+    for attempt, (kind, edge_cycles) in enumerate(POLARITY_MEETINGS):
+        scenario.open(held.clamping(attempt % 4), DC_FEED)
+        level = int(chip.irq)
+        scenario.check_irq(IRQ_BEFORE_TICK, 0 if attempt else None)
+        polarity ^= IRQ_POL
+        time_ns = edge_cycles * CORE_NS - WRITE_EDGE_NS
+        scenario.place_after_tick(OP_WRITE, time_ns, CTRL, polarity)
+        chip.write(CTRL, polarity)
+        scenario.close(irq=level)
+        scenario.open(held.quiet, DC_FEED)
+        scenario.check_irq(EARLY_IRQ, POLARITY_PULSES[kind])
         read_and_clear(scenario)
         scenario.close()
 
@@ -1355,7 +1437,11 @@
             scenario.write(CTRL, SHIFT_EN | control)
         elif index == DAC_MEETING_FRAME:
             read_and_clear(scenario, MEETING_READ)
-            meeting(scenario, *DAC_MEETING, control=SHIFT_EN | control)
+            scenario.check_irq(IRQ_BEFORE_TICK)
+            meeting(scenario, *DAC_MEETING, control=SHIFT_EN | control | IRQ_POL)
+        elif index == DAC_MEETING_FRAME + 1:
+            scenario.check_irq(EARLY_IRQ, MEETING_PULSES[DAC_MEETING[0]])
+            read_and_clear(scenario)
         else:
             read_and_clear(scenario)
         if index != DAC_MEETING_FRAME:
@@ -1365,6 +1451,57 @@
             raise RuntimeError("saturation: no full-scale DAC word")
 
 
+# Rises of the bypass strap at the handover of a clamped DAC word, timed
+# from the rising BCLK edge of the tick in core cycles. The first is taken
+# a cycle before the handover, which drops the group and leaves SATURATED
+# clear. The second is taken in the cycle of the handover, so the group and
+# SATURATED stand. Either way the all-zero group of the clear goes out
+# next. The times were measured on the RTL for the frames in which they
+# stand, and each lies half a cycle from either end of its cycle.
+BYPASS_MEETINGS = [("drop", 75.53), ("stand", 76.75)]
+CLAMP_LIMIT     = 40
+BYPASS_FALL     = 8
+
+
+def bypass_at_handover(scenario):
+    # The clear of the DAC meeting emptied the Hilbert delay line, so the
+    # constant feed passes its centre again about 32 frames later, and the
+    # mixer then clamps in every frame. The fall of the strap clears it
+    # again for the second attempt.
+    chip = scenario.chip
+    feed = 0.4 * (1 << 23)
+    for kind, edge_cycles in BYPASS_MEETINGS:
+        for _ in range(CLAMP_LIMIT):
+            ahead = copy.deepcopy(chip)
+            ahead.frame(LIMIT_WORDS, int(feed))
+            if any(ahead.clamped):
+                break
+            scenario.frame(LIMIT_WORDS, feed)
+            expect_clamped(scenario, ())
+        else:
+            raise RuntimeError("saturation: no clamped DAC word after the clear")
+
+        status = chip.read(STATUS)
+        scenario.open(LIMIT_WORDS, feed)
+        scenario.check_irq(IRQ_BEFORE_TICK)
+        scenario.place_after_tick(OP_BYPASS, edge_cycles * CORE_NS, data=1)
+        scenario.close()
+        expect_clamped(scenario, (4,))
+
+        # the model hands every group over, so a dropped one takes its bit back
+        if kind == "drop":
+            chip.status = status
+        chip.set_bypass(True)
+
+        scenario.open(LIMIT_WORDS, feed)
+        scenario.check_irq(EARLY_IRQ, 0)
+        read_and_clear(scenario)
+        scenario.close()
+        scenario.open(LIMIT_WORDS, feed, PASSTHROUGH)
+        scenario.set_bypass(False, BYPASS_FALL)
+        scenario.close()
+
+
 def nco_turn(lanes):
     scenario = Scenario("nco_turn", lanes, 1111, compact=True)
 
diff -ruN a/tests/unit/spi_csr_tb.sv b/tests/unit/spi_csr_tb.sv
--- a/tests/unit/spi_csr_tb.sv
+++ b/tests/unit/spi_csr_tb.sv
@@ -86,7 +86,24 @@
   logic        overrun;
   logic        frame_end_in;
 
-  assign overrun      = overrun_event | (meet_overrun & write_valid);
+  // STATUS bits set one cycle before, in or one cycle after the cycle of a
+  // write, by the offset -1, 0 or 1
+  logic [3:0]  polarity_sources = 4'd0;
+  int          polarity_offset = 0;
+  logic        write_early;
+  logic        write_late = 1'b0;
+  logic        polarity_meet;
+  logic [3:0]  polarity_events;
+
+  assign write_early     = u_spi.request_event & u_spi.request_write_q;
+  assign polarity_meet   = polarity_offset < 0 ? write_early : polarity_offset > 0 ? write_late : write_valid;
+  assign polarity_events = polarity_sources & {4{polarity_meet}};
+
+  always @(posedge clk) begin
+    write_late <= write_valid;
+  end
+
+  assign overrun      = overrun_event | (meet_overrun & write_valid) | polarity_events[2];
   assign frame_end_in = frame_end | (meet_frame & write_valid);
 
   spi_if u_spi (
@@ -129,9 +146,9 @@
     .frame_end     (frame_end_in),
     .frame_cycles  (frame_cycles),
     .overrun       (overrun),
-    .saturated     (saturated_event | (meet_saturated & write_valid)),
-    .engage_event  (engage_event | (meet_status & write_valid)),
-    .release_event (release_event),
+    .saturated     (saturated_event | (meet_saturated & write_valid) | polarity_events[3]),
+    .engage_event  (engage_event | (meet_status & write_valid) | polarity_events[0]),
+    .release_event (release_event | polarity_events[1]),
     .engaged       (engaged),
     .frozen_c      (frozen_c),
     .anf_coef      (anf_coef),
@@ -153,8 +170,8 @@
       reset_value[a] = '0;
       writable[a]    = 1'b0;
     end
-    reset_value['h00] = 32'hAFC0_0114;
-    mask['h01] = 32'h0000_00FE;
+    reset_value['h00] = 32'hAFC0_0124;
+    mask['h01] = 32'h0000_01FE;
     reset_value['h01] = 32'h0000_000C;
     mask['h03] = 32'h0000_000F;
     for (int n = 0; n < 4; n++) begin
@@ -209,6 +226,52 @@
   end
 
   // ==========================================================================
+  // irq changes
+  // ==========================================================================
+  // Each rising clk edge takes a sample. The changes of irq are kept as
+  // samples after the last write of CTRL.
+
+  longint irq_sample = 0;
+  longint ctrl_sample = 0;
+  logic   irq_seen = 1'b0;
+  int     irq_changes [$];
+
+  always @(posedge clk) begin
+    irq_sample++;
+    if (write_valid && access_addr == 7'h01) begin
+      ctrl_sample = irq_sample;
+      irq_changes.delete();
+    end
+    if (irq !== irq_seen) begin
+      irq_changes.push_back(int'(irq_sample - ctrl_sample));
+    end
+    irq_seen = irq;
+  end
+
+  task automatic check_irq(input logic level, input string when);
+    if (irq !== level) begin
+      $error("irq %b %s, expected %b", irq, when, level);
+      errors++;
+    end
+  endtask
+
+  // the changes of irq after a write of CTRL, as samples after it
+  task automatic check_changes(input int first, input int second, input string when);
+    int expected [$];
+    if (first > 0) begin
+      expected.push_back(first);
+    end
+    if (second > 0) begin
+      expected.push_back(second);
+    end
+    if (irq_changes != expected) begin
+      $error("irq changed at %p samples after the CTRL write %s, expected %p", irq_changes, when,
+             expected);
+      errors++;
+    end
+  endtask
+
+  // ==========================================================================
   // SPI master
   // ==========================================================================
 
@@ -525,8 +588,81 @@
     check_read(7'h05, 32'd2222);
 
     // ------------------------------------------------------------------------
+    // Interrupt polarity
+    // ------------------------------------------------------------------------
+    // A write of CTRL in sample w moves irq at sample w + 2. A STATUS bit
+    // set by the core in the same cycle leaves irq as it was, and one set a
+    // cycle before or after gives a pulse of one cycle.
+    spi_write(7'h02, 32'h0000_000F);
+    spi_write(7'h03, 32'h0000_000F);
+    check_irq(1'b0, "with STATUS clear and IRQ_POL 0");
+    spi_write(7'h01, 32'h0000_010C);
+    check_read(7'h01, 32'h0000_010C);
+    check_changes(2, 0, "that sets IRQ_POL");
+    check_irq(1'b1, "with STATUS clear and IRQ_POL 1");
+
+    // every source alone, at both polarities
+    for (int source = 0; source < 4; source++) begin
+      spi_write(7'h03, 32'h1 << source);
+      case (source)
+        0: pulse_engage();
+        1: pulse_release();
+        2: pulse_overrun();
+        default: pulse_saturated();
+      endcase
+      repeat (2) @(posedge clk);
+      check_irq(1'b0, $sformatf("with STATUS bit %0d set and IRQ_POL 1", source));
+      spi_write(7'h01, 32'h0000_000C);
+      check_irq(1'b1, $sformatf("with STATUS bit %0d set and IRQ_POL 0", source));
+      spi_write(7'h03, 32'h0000_0000);
+      check_irq(1'b0, $sformatf("with STATUS bit %0d disabled and IRQ_POL 0", source));
+      spi_write(7'h01, 32'h0000_010C);
+      check_irq(1'b1, $sformatf("with STATUS bit %0d disabled and IRQ_POL 1", source));
+      spi_write(7'h03, 32'h1 << source);
+      check_irq(1'b0, $sformatf("with STATUS bit %0d enabled again and IRQ_POL 1", source));
+      spi_write(7'h02, 32'h1 << source);
+      check_irq(1'b1, $sformatf("after STATUS bit %0d was cleared, IRQ_POL 1", source));
+    end
+
+    // a change of IRQ_POL meeting the set of an enabled bit, from each
+    // source in the same cycle, then one cycle before and after
+    spi_write(7'h03, 32'h0000_000F);
+    for (int meet = 0; meet < 7; meet++) begin
+      polarity_sources = meet < 4 ? 4'(1 << meet) : 4'b1000;
+      polarity_offset  = meet < 4 ? 0 : meet - 5;
+      spi_write(7'h01, (meet % 2) == 0 ? 32'h0000_000C : 32'h0000_010C);
+      repeat (4) @(posedge clk);
+      polarity_sources = 4'd0;
+      case (polarity_offset)
+        -1:      check_changes(1, 2, $sformatf("with the set a cycle before, meeting %0d", meet));
+        1:       check_changes(2, 3, $sformatf("with the set a cycle after, meeting %0d", meet));
+        default: check_changes(0, 0, $sformatf("with the set in its cycle, meeting %0d", meet));
+      endcase
+      check_irq((meet % 2) == 0 ? 1'b1 : 1'b0, $sformatf("after meeting %0d", meet));
+      spi_write(7'h02, 32'h0000_000F);
+    end
+    polarity_offset = 0;
+
+    // a write with CORE_RST stores IRQ_POL and the clear keeps it
+    pulses_before = clear_pulses;
+    spi_write(7'h01, 32'h0000_0109);
+    if (clear_pulses != pulses_before + 1) begin
+      $error("CORE_RST with IRQ_POL gave %0d clear pulses", clear_pulses - pulses_before);
+      errors++;
+    end
+    check_read(7'h01, 32'h0000_0108);
+    check_changes(2, 0, "with CORE_RST that sets IRQ_POL");
+    check_irq(1'b1, "after CORE_RST with IRQ_POL 1");
+    pulse_overrun();
+    repeat (2) @(posedge clk);
+    check_irq(1'b0, "with OVERRUN set after CORE_RST");
+    spi_write(7'h02, 32'h0000_0004);
+    check_irq(1'b1, "with OVERRUN cleared after CORE_RST");
+
+    // ------------------------------------------------------------------------
     // Chip reset in mid-transfer
     // ------------------------------------------------------------------------
+    // IRQ_POL is 1 here, so irq must fall with the reset and stay low.
     // The reset ends while the write still runs, so it is ignored; a
     // transfer that starts during the reset is ignored too. The next
     // transfers are taken in full.
@@ -540,8 +676,10 @@
       end
     join
     model_reset();
+    check_irq(1'b0, "after the chip reset with IRQ_POL 1 before it");
     pulses_before = write_pulses;
     check_all();
+    check_irq(1'b0, "after the chip reset");
 
     fork
       spi_write(7'h09, 32'h0000_2222);
