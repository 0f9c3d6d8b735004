diff -ruN a/tb/afc_chip_tb.sv b/tb/afc_chip_tb.sv
--- a/tb/afc_chip_tb.sv
+++ b/tb/afc_chip_tb.sv
@@ -19,12 +19,16 @@
   localparam int OPERATION_WORDS = 8;
   localparam int MAX_OPERATIONS  = 4096;
 
+  // The vectors of release 1.1 are written into the patched copy
+  localparam string CASES = "build/eco/src/tests/cases/";
+
   // frame check modes
   localparam int EXACT        = 0;
   localparam int LENIENT      = 1;
   localparam int SKIP         = 2;
   localparam int LATENCY      = 4;
   localparam int PASSTHROUGH  = 8;
+  localparam int SLOT_3_CUT   = 32;
   localparam int LENGTH_SHIFT = 16;
 
   // operation kinds
@@ -131,13 +135,13 @@
     frame_words[0]     = 32'hFFFF_FFFF;
     frame_words[1]     = 32'hFFFF_FFFF;
     operation_words[0] = 32'hFFFF_FFFF;
-    $readmemh({"tests/cases/", test_name, "/frames.hex"}, frame_words);
-    $readmemh({"tests/cases/", test_name, "/operations.hex"}, operation_words);
+    $readmemh({CASES, test_name, "/frames.hex"}, frame_words);
+    $readmemh({CASES, test_name, "/operations.hex"}, operation_words);
     if ($isunknown(frame_words[0]) || $isunknown(frame_words[1]) || $isunknown(operation_words[0])
         || (frame_words[1] != FULL_WORDS && frame_words[1] != COMPACT_WORDS)
         || frame_words[0] * frame_words[1] > FRAME_CAPACITY - FRAME_HEADER
         || operation_words[0] > MAX_OPERATIONS) begin
-      $display("BENCH FAIL: no vectors for run %s in tests/cases", test_name);
+      $display("BENCH FAIL: no vectors for run %s in %s", test_name, CASES);
       $error("afc_chip_tb: vectors of %s missing or too large", test_name);
       $finish;
     end
@@ -404,7 +408,7 @@
     logic [31:0] mic_compare;
     logic [31:0] dac_compare;
     mode = int'(frame_word(frame, 10));
-    if ((mode & 3) == SKIP) begin
+    if ((mode & 3) == SKIP || ((mode & SLOT_3_CUT) != 0 && slot == 3)) begin
       return;
     end
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -28,6 +28,7 @@
 SKIP         = 2
 LATENCY      = 4                 # output N carries d(N-1) and f(N-32) unchanged
 PASSTHROUGH  = 8                 # output N carries d(N-1) and f(N-1) unchanged
+SLOT_3_CUT   = 32                # slot 3 of tdm_mic_out, cut by a TDM reset, not compared
 LENGTH_SHIFT = 16                # [23:16] length of a short frame in BCLK periods
 
 IRQ_ANY = 2
@@ -92,9 +93,15 @@
 SHIFT_EN = 1 << 3
 
 # STATUS and IRQ_EN fields
-STATUS_ENGAGE  = 1 << 0
-STATUS_RELEASE = 1 << 1
-STATUS_OVERRUN = 1 << 2
+STATUS_ENGAGE    = 1 << 0
+STATUS_RELEASE   = 1 << 1
+STATUS_OVERRUN   = 1 << 2
+STATUS_SATURATED = 1 << 3
+STATUS_ALL       = 0xF
+
+# Busy cycles of every frame at two lanes, power sweeps included, as
+# measured on the RTL. The model does not count cycles.
+BUSY_CYCLES = 2170
 
 
 def notch_enable(mask):
@@ -196,11 +203,13 @@
         if complete:
             self.chip.write(address, value)
 
-    def read(self, address, flags=0, mask=FULL_MASK, abort=0, bits=0):
-        expected = self.chip.read(address)
+    def read(self, address, flags=0, mask=FULL_MASK, abort=0, bits=0, position=None,
+             value=None):
+        # value stands in for a register that the model does not keep
+        expected = self.chip.read(address) if value is None else value
         if abort:
             mask = 0
-        self.add(self.current(), None, OP_READ,
+        self.add(self.current(), position, OP_READ,
                  flags | (abort << ABORT_SHIFT) | (bits << BITS_SHIFT),
                  address, 0, expected, mask)
         return expected
@@ -504,7 +513,8 @@
         elif index == total - 3:
             scenario.figure()
         elif index == total - 2:
-            scenario.read(FRAME_LAST, NONZERO, 0)
+            scenario.read(FRAME_LAST, value=BUSY_CYCLES)
+            scenario.read(FRAME_MAX, value=BUSY_CYCLES)
         else:
             scenario.read(checks[index % len(checks)])
         scenario.close()
@@ -701,12 +711,14 @@
 
 
 def tdm_reset_cycle(scenario, held, first_edge=False):
-    # Reset over one or more frames, then release. The first frame seen
-    # again goes out as zeros, and its tick is taken. With first_edge the
-    # frame of the release is cut short, so that the next frame pulse comes
-    # at the first edge that the frame counter samples.
+    # Reset over one or more frames, then release. The reset cuts slot 3
+    # of the frame in which it is set, and every other slot of that frame
+    # is compared. The first frame seen again goes out as zeros, and its
+    # tick is taken. With first_edge the frame of the release is cut short,
+    # so that the next frame pulse comes at the first edge that the frame
+    # counter samples.
     signals = scenario.signals
-    scenario.open(signals.mixed_microphones(0), 0, SKIP)
+    scenario.open(signals.mixed_microphones(0), 0, SLOT_3_CUT)
     scenario.write(CTRL, 0x0C | TDM_RST)
     scenario.close("none")
     for _ in range(held):
@@ -1157,10 +1169,202 @@
         swing = full if (index // 16) % 2 else -full - 1
         microphones = [full, -full - 1, swing, -1 - swing]
         scenario.frame(microphones, 1 << 18)
+
+    # SATURATED from each error alone, its meetings, then from the DAC
+    held = hold_estimates(scenario)
+    clamp_each_error(scenario, held)
+    status_meetings(scenario, held)
+    clamp_dac(scenario)
     scenario.finish()
     return scenario
 
 
+# The models are trained on fixed words towards y(0) and y(2) positive and
+# y(1) and y(3) negative, and then held. The quiet words give errors
+# exactly at the limits, which are not clamped, and the clamp words give
+# errors one step beyond them.
+LIMIT_WORDS    = [SAMPLE_MAXIMUM, SAMPLE_MINIMUM, SAMPLE_MAXIMUM, SAMPLE_MINIMUM]
+TRAINED_LEVEL  = 1 << 22
+TRAINING_LIMIT = 60
+DC_FEED        = 1 << 18
+HOLD_DELTA     = 1 << 26
+
+# STATUS is read early in a frame and cleared before its tick
+EARLY_READ = 40
+
+
+class HeldWords:
+
+    def __init__(self, estimates):
+        self.estimates = tuple(estimates)
+        self.quiet = [SAMPLE_MINIMUM + y if y > 0 else SAMPLE_MAXIMUM + y for y in estimates]
+
+    def clamping(self, microphone):
+        words = list(self.quiet)
+        words[microphone] += -1 if self.estimates[microphone] > 0 else 1
+        return words
+
+
+def expect_clamped(scenario, outputs):
+    clamped = tuple(scenario.chip.clamped)
+    wanted = tuple(index in outputs for index in range(5))
+    if clamped != wanted:
+        raise RuntimeError(f"saturation: frame {len(scenario.frames) - 1} clamps {clamped}")
+
+
+def read_and_clear(scenario, position=EARLY_READ):
+    scenario.read(STATUS, position=position)
+    scenario.write(STATUS, STATUS_SATURATED)
+
+
+def hold_estimates(scenario):
+    # Every step size is still at its largest. The shifter is off, so the
+    # DC feed enters the history 31 frames after the clear. A DELTA above
+    # the energy that 34 frames of the feed bring keeps partition 0 from
+    # being held.
+    scenario.open(LIMIT_WORDS, DC_FEED)
+    scenario.write(STATUS, STATUS_ALL)
+    scenario.write(IRQ_EN, STATUS_SATURATED)
+    scenario.close()
+    scenario.open(LIMIT_WORDS, DC_FEED)
+    scenario.write(DELTA, HOLD_DELTA)
+    scenario.write(CTRL, CORE_RST)
+    scenario.read(STATUS)
+    scenario.close("ignored")
+    for index in range(TRAINING_LIMIT):
+        if min(abs(y) for y in scenario.chip.filter_outputs) >= TRAINED_LEVEL:
+            break
+        scenario.open(LIMIT_WORDS, DC_FEED)
+        if index % 8 == 0:
+            scenario.read(STATUS)
+        elif index % 8 == 4:
+            scenario.read(FRAME_LAST, value=BUSY_CYCLES)
+            scenario.read(FRAME_MAX, value=BUSY_CYCLES)
+        scenario.close()
+        expect_clamped(scenario, ())
+    else:
+        raise RuntimeError(f"saturation: estimates {scenario.chip.filter_outputs}")
+
+    # every step size 0 holds the models
+    for pair in (0, 2):
+        scenario.open(LIMIT_WORDS, DC_FEED)
+        scenario.write(MU0 + pair, 0)
+        scenario.write(MU0 + pair + 1, 0)
+        scenario.close()
+    return HeldWords(scenario.chip.filter_outputs)
+
+
+def clamp_each_error(scenario, held):
+    # Each microphone clamps alone, those that each lane serves second
+    # included. The bit raises irq through IRQ_EN bit 3 only, survives a
+    # write of 0 to it, and clears on a write of 1.
+    for microphone in range(4):
+        scenario.open(held.clamping(microphone), DC_FEED)
+        scenario.read(STATUS)
+        scenario.close()
+        expect_clamped(scenario, (microphone,))
+
+        scenario.open(held.quiet, DC_FEED)
+        if microphone == 1:
+            scenario.write(IRQ_EN, STATUS_ALL & ~STATUS_SATURATED)
+        elif microphone == 2:
+            scenario.write(STATUS, STATUS_ALL & ~STATUS_SATURATED)
+        scenario.read(STATUS)
+        scenario.close()
+
+        scenario.open(held.quiet, DC_FEED)
+        if microphone == 1:
+            scenario.write(IRQ_EN, STATUS_SATURATED)
+        scenario.write(STATUS, STATUS_SATURATED)
+        scenario.read(STATUS)
+        scenario.close()
+        expect_clamped(scenario, ())
+        if scenario.chip.filter_outputs != held.estimates:
+            raise RuntimeError("saturation: the held estimates moved")
+
+
+# Writes that meet the setting of SATURATED. Each time is that of the 40th
+# rising edge of spi_sclk after the rising BCLK edge of the tick, in core
+# cycles. The bit is set in the cycle of the handover, a write of STATUS
+# in the same cycle leaves it set, and one in the cycle after clears it. A
+# clear asked for in the cycle in which the frame asks for its handover
+# drops the group, and one a cycle later follows it. The times were
+# measured on the RTL for the frames in which they stand, and each lies
+# about half a cycle from either end of the cycle that it aims at.
+SET_BEFORE  = "set before"
+SET_SAME    = "set same"
+SET_AFTER   = "set after"
+CLEAR_SAME  = "clear same"
+CLEAR_AFTER = "clear after"
+
+STATUS_MEETINGS   = [(SET_SAME, 76.25), (SET_AFTER, 77.05), (SET_BEFORE, 74.75),
+                     (SET_SAME, 76.45), (CLEAR_AFTER, 75.15)]
+DAC_MEETING       = (CLEAR_SAME, 74.10)
+DAC_MEETING_FRAME = 40
+DAC_CLAMPS        = {39: (4,)}
+SHIFT_ON_FRAME    = 34
+MEETING_READ      = 8
+
+
+def meeting(scenario, kind, edge_cycles, control=0):
+    # the frame is taken before or after the write, as the outcome needs
+    time_ns = edge_cycles * CORE_NS - WRITE_EDGE_NS
+    chip = scenario.chip
+    if kind in (SET_BEFORE, SET_SAME, SET_AFTER):
+        scenario.place_after_tick(OP_WRITE, time_ns, STATUS, STATUS_SATURATED)
+        if kind == SET_AFTER:
+            scenario.close()
+            chip.write(STATUS, STATUS_SATURATED)
+        else:
+            chip.write(STATUS, STATUS_SATURATED)
+            scenario.close()
+    else:
+        scenario.place_after_tick(OP_WRITE, time_ns, CTRL, CORE_RST | control)
+        if kind == CLEAR_AFTER:
+            scenario.close()
+            chip.write(CTRL, CORE_RST | control)
+        else:
+            chip.write(CTRL, CORE_RST | control)
+            scenario.close("ignored")
+
+
+def status_meetings(scenario, held):
+    for attempt, (kind, edge_cycles) in enumerate(STATUS_MEETINGS):
+        microphone = attempt % 4
+        scenario.open(held.clamping(microphone), DC_FEED)
+        meeting(scenario, kind, edge_cycles)
+        scenario.open(held.quiet, DC_FEED)
+        read_and_clear(scenario)
+        scenario.close()
+
+
+def clamp_dac(scenario):
+    # With the notch's gain of 4 at DC the notch output is clamped, which
+    # does not count, and with the shifter off it reaches the DAC as a
+    # full-scale word. With the shifter on, the mixer clamps in every frame
+    # from the moment the step of the feed passes the centre of the Hilbert
+    # filter. A clear drops the second of those groups.
+    control = notch_enable(0b0001)
+    scenario.open(LIMIT_WORDS, 0)
+    scenario.write(CTRL, CORE_RST | control)
+    scenario.close("ignored")
+    for index in range(DAC_MEETING_FRAME + 3):
+        level = -0.4 if index < 6 else 0.4
+        scenario.open(LIMIT_WORDS, level * (1 << 23))
+        if index == SHIFT_ON_FRAME:
+            scenario.write(CTRL, SHIFT_EN | control)
+        elif index == DAC_MEETING_FRAME:
+            read_and_clear(scenario, MEETING_READ)
+            meeting(scenario, *DAC_MEETING, control=SHIFT_EN | control)
+        else:
+            read_and_clear(scenario)
+        if index != DAC_MEETING_FRAME:
+            scenario.close()
+        expect_clamped(scenario, DAC_CLAMPS.get(index, ()))
+        if index == SHIFT_ON_FRAME - 1 and scenario.chip.last_group[4] != SAMPLE_MINIMUM:
+            raise RuntimeError("saturation: no full-scale DAC word")
+
+
 def nco_turn(lanes):
     scenario = Scenario("nco_turn", lanes, 1111, compact=True)
 
diff -ruN a/tests/unit/spi_csr_tb.sv b/tests/unit/spi_csr_tb.sv
--- a/tests/unit/spi_csr_tb.sv
+++ b/tests/unit/spi_csr_tb.sv
@@ -71,6 +71,7 @@
   logic [15:0] frame_cycles = '0;
   logic        overrun_event = 1'b0;
   logic        engage_event = 1'b0;
+  logic        saturated_event = 1'b0;
   logic        release_event = 1'b0;
   logic        engaged = 1'b0;
   logic [17:0] frozen_c = '0;
@@ -79,6 +80,7 @@
 
   // events that meet a write in the same cycle
   logic        meet_status = 1'b0;
+  logic        meet_saturated = 1'b0;
   logic        meet_overrun = 1'b0;
   logic        meet_frame = 1'b0;
   logic        overrun;
@@ -127,6 +129,7 @@
     .frame_end     (frame_end_in),
     .frame_cycles  (frame_cycles),
     .overrun       (overrun),
+    .saturated     (saturated_event | (meet_saturated & write_valid)),
     .engage_event  (engage_event | (meet_status & write_valid)),
     .release_event (release_event),
     .engaged       (engaged),
@@ -150,10 +153,10 @@
       reset_value[a] = '0;
       writable[a]    = 1'b0;
     end
-    reset_value['h00] = 32'hAFC0_0104;
+    reset_value['h00] = 32'hAFC0_0114;
     mask['h01] = 32'h0000_00FE;
     reset_value['h01] = 32'h0000_000C;
-    mask['h03] = 32'h0000_0007;
+    mask['h03] = 32'h0000_000F;
     for (int n = 0; n < 4; n++) begin
       mask['h08 + n]        = 32'h0000_FFFF;
       reset_value['h08 + n] = 32'h0000_0CCD;
@@ -311,6 +314,13 @@
     overrun_event <= 1'b0;
   endtask
 
+  task automatic pulse_saturated();
+    @(posedge clk);
+    saturated_event <= 1'b1;
+    @(posedge clk);
+    saturated_event <= 1'b0;
+  endtask
+
   task automatic end_frame(input logic [15:0] cycles);
     @(posedge clk);
     frame_end    <= 1'b1;
@@ -443,6 +453,27 @@
     spi_write(7'h02, 32'h0000_0002);
     check_read(7'h02, 32'h0000_0000);
 
+    pulse_saturated();
+    check_read(7'h02, 32'h0000_0008);
+    if (irq !== 1'b0) begin
+      $error("irq high with SATURATED set and its enable clear");
+      errors++;
+    end
+    spi_write(7'h03, 32'h0000_0008);
+    check_read(7'h03, 32'h0000_0008);
+    if (irq !== 1'b1) begin
+      $error("irq low with SATURATED and its enable set");
+      errors++;
+    end
+    spi_write(7'h02, 32'h0000_0007);
+    check_read(7'h02, 32'h0000_0008);
+    spi_write(7'h02, 32'h0000_0008);
+    check_read(7'h02, 32'h0000_0000);
+    if (irq !== 1'b0) begin
+      $error("irq high after SATURATED was cleared");
+      errors++;
+    end
+
     end_frame(16'd2300);
     end_frame(16'd2400);
     end_frame(16'd2350);
@@ -473,6 +504,13 @@
     check_read(7'h02, 32'h0000_0005);
     spi_write(7'h02, 32'h0000_0007);
 
+    meet_saturated = 1'b1;
+    spi_write(7'h02, 32'h0000_0008);
+    meet_saturated = 1'b0;
+    check_read(7'h02, 32'h0000_0008);
+    spi_write(7'h02, 32'h0000_0008);
+    check_read(7'h02, 32'h0000_0000);
+
     meet_overrun = 1'b1;
     spi_write(7'h04, 32'h0000_0000);
     meet_overrun = 1'b0;
