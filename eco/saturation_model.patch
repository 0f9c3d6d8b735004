diff -ruN -x __pycache__ -x '*.pyc' a/model/afc_model.py b/model/afc_model.py
--- a/model/afc_model.py
+++ b/model/afc_model.py
@@ -65,6 +65,8 @@
 ADDR_ANF_COEF    = 0x12
 ADDR_NOTCH0_C    = 0x14
 
+ID_VERSION       = 1
+
 CTRL_CORE_RST    = 1 << 0
 CTRL_TDM_RST     = 1 << 1
 CTRL_HOWL_EN     = 1 << 2
@@ -74,11 +76,13 @@
 STATUS_HOWL_ENGAGE  = 1 << 0
 STATUS_HOWL_RELEASE = 1 << 1
 STATUS_OVERRUN      = 1 << 2
+STATUS_SATURATED    = 1 << 3
+STATUS_MASK         = 0xF
 
 # Writable registers: address, mask, reset value
 WRITABLE = {
     ADDR_CTRL:            (0x0000_00FE, 0x0000_000C),
-    ADDR_IRQ_EN:          (0x0000_0007, 0x0000_0000),
+    ADDR_IRQ_EN:          (0x0000_000F, 0x0000_0000),
     ADDR_MU0 + 0:         (0x0000_FFFF, 0x0000_0CCD),
     ADDR_MU0 + 1:         (0x0000_FFFF, 0x0000_0CCD),
     ADDR_MU0 + 2:         (0x0000_FFFF, 0x0000_0CCD),
@@ -122,6 +126,10 @@
     return sat(value, 32)
 
 
+def clamps24(value):
+    return not SAMPLE_MINIMUM <= value <= SAMPLE_MAXIMUM
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -215,6 +223,7 @@
         # line[j] is v(j), line[0] the newest input
         self.line = [0] * HILBERT_LENGTH
         self.phase = 0
+        self.clamped = False
 
     def quadrature(self):
         line = self.line
@@ -227,13 +236,15 @@
         self.line.pop()
         self.line.insert(0, sample)
         in_phase = self.line[HILBERT_CENTRE]
+        self.clamped = False
         if not enabled:
             return in_phase
 
         quadrature = self.quadrature()
         index = self.phase >> 22
-        mixed = in_phase * nco_cosine(index) - quadrature * nco_sine(index)
-        result = sat24(rsh(mixed, 17))
+        mixed = rsh(in_phase * nco_cosine(index) - quadrature * nco_sine(index), 17)
+        self.clamped = clamps24(mixed)
+        result = sat24(mixed)
 
         increment = min(max(setting, SHIFT_MINIMUM), SHIFT_MAXIMUM) * NCO_UNIT
         self.phase = (self.phase + increment) & PHASE_MASK
@@ -450,6 +461,7 @@
         self.lane_bank.clear()
         self.sweep_index = 0
         self.last_group = (0, 0, 0, 0, 0)
+        self.clamped = (False,) * 5
 
     def core_reset(self):
         self.clear()
@@ -475,7 +487,7 @@
             if address == ADDR_CTRL and value & CTRL_CORE_RST:
                 self.core_reset()
         elif address == ADDR_STATUS:
-            self.status &= ~value & 0x7
+            self.status &= ~value & STATUS_MASK
         elif address == ADDR_OVERRUNS:
             self.overruns = 0
 
@@ -485,7 +497,7 @@
         if address in WRITABLE:
             return self.registers[address]
         if address == ADDR_ID:
-            return 0xAFC0_0100 | self.lanes
+            return 0xAFC0_0100 | ID_VERSION << 4 | self.lanes
         if address == ADDR_STATUS:
             return self.status
         if address == ADDR_OVERRUNS:
@@ -546,6 +558,7 @@
 
         if self.bypass:
             self.last_group = tuple(microphones) + (feed,)
+            self.clamped = (False,) * 5
             return self.last_group
 
         registers = self.registers
@@ -553,11 +566,17 @@
         delta = registers[ADDR_DELTA]
 
         # errors
-        errors = [sat24(d - y) for d, y in zip(microphones, self.lane_bank.outputs)]
+        differences = [d - y for d, y in zip(microphones, self.lane_bank.outputs)]
+        errors = [sat24(value) for value in differences]
 
         # forward path
         newest = self.forward_path(feed)
 
+        # a clamped word in the group sets SATURATED at its handover
+        self.clamped = tuple(clamps24(value) for value in differences) + (self.shifter.clamped,)
+        if any(self.clamped):
+            self.status |= STATUS_SATURATED
+
         # detector
         engage, release = self.detector.update(
             newest,
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/scalar_reference.py b/tests/model/scalar_reference.py
--- a/tests/model/scalar_reference.py
+++ b/tests/model/scalar_reference.py
@@ -80,6 +80,7 @@
         self.engaged = False
         self.frozen = 0
         self.status = 0
+        self.mixer_clamped = False
         self.held = []
         self.factors = []
 
@@ -120,6 +121,7 @@
             return line[-1 - j] if j < len(line) else 0
 
         in_phase = v(31)
+        self.mixer_clamped = False
         if not self.shift_enable:
             return in_phase
         total = sum(hilbert_coefficient(m) * v(31 + m) for m in range(-31, 32))
@@ -127,7 +129,9 @@
         index = self.phase // 2**22
         sine = table_sine(index)
         cosine = table_sine((index + 256) % 1024)
-        result = clamp(round_shift(in_phase * cosine - quadrature * sine, 17), 24)
+        mixed = round_shift(in_phase * cosine - quadrature * sine, 17)
+        result = clamp(mixed, 24)
+        self.mixer_clamped = result != mixed
         setting = max(32, min(192, self.shift))
         self.phase = (self.phase + setting * 8389) % 2**32
         return result
@@ -160,6 +164,8 @@
         t = len(self.dac)
         errors = [clamp(d - y, 24) for d, y in zip(microphones, self.outputs)]
         newest = self.forward(feed)
+        if self.mixer_clamped or any(e != d - y for e, d, y in zip(errors, microphones, self.outputs)):
+            self.status |= 8
         self.detect(newest, errors)
         self.dac.append(newest)
 
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/test_reference_match.py b/tests/model/test_reference_match.py
--- a/tests/model/test_reference_match.py
+++ b/tests/model/test_reference_match.py
@@ -27,7 +27,7 @@
     assert held == reference.held
     assert chip.filter_outputs == tuple(reference.outputs)
     assert np.array_equal(chip.coefficients, np.array(reference.weights, dtype=np.int64))
-    assert chip.read(0x02) & 3 == reference.status & 3
+    assert chip.read(0x02) == reference.status
     return held
 
 
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/test_registers.py b/tests/model/test_registers.py
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -8,14 +8,14 @@
 from model.afc_model import AfcChip
 
 RESET_VALUES = {
-    0x00: 0xAFC0_0104, 0x01: 0x0000_000C, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0,
+    0x00: 0xAFC0_0114, 0x01: 0x0000_000C, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0,
     0x07: 0, 0x08: 0x0CCD, 0x09: 0x0CCD, 0x0A: 0x0CCD, 0x0B: 0x0CCD, 0x0C: 0x0002_0000,
     0x0D: 0x50, 0x0E: 0x0020_0000, 0x0F: 0x0008_0000, 0x10: 0x10, 0x11: 0xF852, 0x12: 0,
     0x13: 0, 0x14: 0, 0x15: 0, 0x16: 0, 0x17: 0, 0x18: 0, 0x19: 0, 0x1A: 0, 0x1B: 0xF852,
 }
 
 MASKS = {
-    0x01: 0xFE, 0x03: 0x7, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x0B: 0xFFFF,
+    0x01: 0xFE, 0x03: 0xF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x0B: 0xFFFF,
     0x0C: 0xFFFF_FFFF, 0x0D: 0xFF, 0x0E: 0xFF_FFFF, 0x0F: 0xFF_FFFF, 0x10: 0xFF, 0x11: 0xFFFF,
     0x14: 0x3_FFFF, 0x15: 0xFFFF, 0x16: 0x3_FFFF, 0x17: 0xFFFF, 0x18: 0x3_FFFF, 0x19: 0xFFFF,
     0x1A: 0x3_FFFF, 0x1B: 0xFFFF,
@@ -26,7 +26,7 @@
     chip = AfcChip()
     for address in range(128):
         assert chip.read(address) == RESET_VALUES.get(address, 0), hex(address)
-    assert AfcChip(lanes=2).read(0x00) == 0xAFC0_0102
+    assert AfcChip(lanes=2).read(0x00) == 0xAFC0_0112
     with pytest.raises(ValueError):
         AfcChip(lanes=3)
 
@@ -38,17 +38,21 @@
     for address in range(128):
         expected = MASKS.get(address, 0)
         if address == 0x00:
-            expected = 0xAFC0_0104
+            expected = 0xAFC0_0114
         assert chip.read(address) == expected, hex(address)
 
 
 def test_status_clears_by_written_ones():
     chip = AfcChip()
-    chip.status = 0x7
+    chip.status = 0xF
     chip.write(0x02, 0x5)
-    assert chip.read(0x02) == 0x2
+    assert chip.read(0x02) == 0xA
     chip.write(0x02, 0x0)
-    assert chip.read(0x02) == 0x2
+    assert chip.read(0x02) == 0xA
+    chip.write(0x02, 0xFFFF_FFF7)
+    assert chip.read(0x02) == 0x8
+    chip.write(0x02, 0x8)
+    assert chip.read(0x02) == 0x0
 
 
 def test_overrun_count_status_and_repeated_group():
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/test_saturation.py b/tests/model/test_saturation.py
--- a/tests/model/test_saturation.py
+++ b/tests/model/test_saturation.py
@@ -0,0 +1,216 @@
+# -----------------------------------------------------------------------------
+# test_saturation.py : SATURATED status bit and its interrupt
+# -----------------------------------------------------------------------------
+
+import numpy as np
+import pytest
+
+from model.afc_model import AfcChip
+from scalar_reference import ScalarReference
+
+FULL = 2**23 - 1
+LOW = -(2**23)
+
+CTRL, STATUS, IRQ_EN, OVERRUNS = 0x01, 0x02, 0x03, 0x04
+NOTCH0_C, NOTCH0_RHO = 0x14, 0x15
+SATURATED = 0x8
+
+
+def plain_chip(lanes=2):
+    # no shift, no detector, no adaptation
+    chip = AfcChip(lanes)
+    chip.write(CTRL, 0)
+    for m in range(4):
+        chip.write(0x08 + m, 0)
+    return chip
+
+
+def step_feed(before, after, switch, count):
+    return [before if n < switch else after for n in range(count)]
+
+
+# =============================================================================
+# Errors
+# =============================================================================
+
+@pytest.mark.parametrize("lanes", [2, 4])
+@pytest.mark.parametrize("microphone", range(4))
+def test_each_error_alone_sets_the_bit(lanes, microphone):
+    for estimate, word in ((1000, LOW), (-1000, FULL)):
+        chip = plain_chip(lanes)
+        outputs = [0] * 4
+        outputs[microphone] = estimate
+        chip.lane_bank.outputs = outputs
+        microphones = [FULL, LOW, FULL, LOW]
+        microphones[microphone] = word
+        group = chip.frame(microphones, FULL)
+        expected = [False] * 5
+        expected[microphone] = True
+        assert chip.clamped == tuple(expected)
+        assert chip.read(STATUS) == SATURATED
+        assert group[microphone] == (LOW if word == LOW else FULL)
+
+
+def test_error_at_the_limit_is_not_clamped():
+    chip = plain_chip()
+    chip.lane_bank.outputs = [FULL, -FULL, 1, -1]
+    chip.frame([-1, 0, LOW + 1, FULL - 1], 0)
+    assert chip.last_group[:4] == (LOW, FULL, LOW, FULL)
+    assert chip.read(STATUS) == 0
+
+    chip.lane_bank.outputs = [FULL, -FULL, 1, -1]
+    chip.frame([-2, 0, 0, 0], 0)
+    assert chip.clamped == (True, False, False, False, False)
+    assert chip.read(STATUS) == SATURATED
+
+
+# =============================================================================
+# Forward path
+# =============================================================================
+
+def test_full_scale_without_clipping_leaves_the_bit_clear():
+    # e = d while the models are 0, and x = I with the shifter off
+    chip = plain_chip()
+    for n in range(40):
+        sign = 1 if n % 2 else -1
+        chip.frame([FULL, LOW, FULL * (n % 2), LOW * (1 - n % 2)], FULL if sign > 0 else LOW)
+    assert chip.read(STATUS) == 0
+    assert set(chip.history[:8]) == {FULL, LOW}
+
+    # a DC feed at full scale through the shifter, once the delay line is full
+    chip.write(CTRL, 0x08)
+    for _ in range(70):
+        chip.frame([0] * 4, FULL)
+    chip.write(STATUS, SATURATED)
+    for _ in range(20):
+        chip.frame([0] * 4, FULL)
+        assert chip.clamped == (False,) * 5
+    assert chip.read(STATUS) == 0
+
+
+@pytest.mark.parametrize("before, after", [(LOW, FULL), (FULL, LOW)])
+def test_mixer_clamp_alone_sets_the_bit(before, after):
+    frames = 100
+    chip = plain_chip()
+    chip.write(CTRL, 0x08)
+    reference = ScalarReference(lanes=2, mu=(0,) * 4, howl_enable=False)
+    feed = step_feed(before, after, 40, frames)
+    limits = set()
+    for n in range(frames):
+        group = chip.frame([0] * 4, feed[n])
+        assert group == reference.frame([0] * 4, feed[n])
+        assert chip.clamped == (False,) * 4 + (reference.mixer_clamped,)
+        assert bool(chip.read(STATUS)) == reference.mixer_clamped
+        if reference.mixer_clamped:
+            limits.add(group[4])
+        chip.write(STATUS, SATURATED)
+    assert limits == {FULL, LOW}
+
+
+def test_shifter_off_never_clamps():
+    chip = plain_chip()
+    chip.write(NOTCH0_C, 0x1_FFFF)
+    chip.write(NOTCH0_RHO, 0)
+    chip.write(CTRL, 0x10)
+    for n in range(80):
+        chip.frame([0] * 4, FULL // 2 if n < 40 else LOW // 2)
+    assert FULL in chip.history and LOW in chip.history
+    assert chip.read(STATUS) == 0
+
+
+# =============================================================================
+# Saturations that do not count
+# =============================================================================
+
+def test_quadrature_clamp_alone_does_not_count():
+    # a step that has not yet reached the centre tap leaves I = 0
+    chip = plain_chip()
+    chip.write(CTRL, 0x08)
+    quadratures = []
+    for n in range(31):
+        chip.frame([0] * 4, FULL)
+        quadratures.append(chip.shifter.quadrature())
+    assert LOW in quadratures
+    assert chip.read(STATUS) == 0
+
+
+def test_estimate_clamp_and_notch_clamp_do_not_count():
+    chip = plain_chip()
+    chip.lane_bank.outputs = [FULL, LOW, FULL, LOW]
+    chip.write(NOTCH0_C, 0x1_FFFF)
+    chip.write(NOTCH0_RHO, 0)
+    chip.write(CTRL, 0x10)
+    chip.frame([0, -1, 0, -1], FULL // 2)
+    chip.frame([0, -1, 0, -1], FULL // 2)
+    assert chip.notches.state[0][2] == FULL
+    assert chip.read(STATUS) == 0
+
+
+def test_adaptation_against_the_reference():
+    # loud, correlated microphones drive the models and the errors into
+    # their limits
+    rng = np.random.default_rng(21)
+    frames = 60
+    chip = AfcChip(lanes=2)
+    for m in range(4):
+        chip.write(0x08 + m, 0xFFFF)
+    chip.write(0x0C, 1)
+    chip.write(CTRL, 0x0D)
+    reference = ScalarReference(lanes=2, mu=(0xFFFF,) * 4, delta=1)
+    feed = [int(v) for v in rng.integers(LOW // 2, FULL // 2, frames)]
+    clamped_frames = 0
+    for n in range(frames):
+        microphones = [feed[n - 3] if n >= 3 else 0, FULL, LOW, 0]
+        assert chip.frame(microphones, feed[n]) == reference.frame(microphones, feed[n]), n
+        assert chip.read(STATUS) == reference.status
+        clamped_frames += chip.read(STATUS) >> 3
+        chip.write(STATUS, 0xF)
+        reference.status = 0
+    assert clamped_frames > 0
+
+
+# =============================================================================
+# Clearing, interrupt and other events
+# =============================================================================
+
+def saturated_chip():
+    chip = plain_chip()
+    chip.lane_bank.outputs = [0, 0, 0, 1]
+    chip.frame([0, 0, 0, LOW], 0)
+    assert chip.read(STATUS) == SATURATED
+    return chip
+
+
+def test_clearing_and_interrupt():
+    chip = saturated_chip()
+    chip.write(IRQ_EN, 0x7)
+    assert not chip.irq
+    chip.write(IRQ_EN, SATURATED)
+    assert chip.irq
+    chip.write(STATUS, 0x7)
+    assert chip.read(STATUS) == SATURATED and chip.irq
+    chip.write(STATUS, SATURATED)
+    assert chip.read(STATUS) == 0 and not chip.irq
+
+
+def test_repeated_and_passed_groups_do_not_set_the_bit():
+    chip = saturated_chip()
+    chip.write(STATUS, SATURATED)
+
+    # an overrun sends the clamped group again
+    chip.overrun()
+    assert chip.read(STATUS) == 0x4
+    chip.write(STATUS, 0x4)
+
+    # bypass passes full-scale words, and its edges clear the datapath
+    chip.set_bypass(True)
+    chip.frame([FULL, LOW, FULL, LOW], LOW)
+    chip.set_bypass(False)
+    assert chip.read(STATUS) == 0
+
+
+def test_core_reset_keeps_the_bit():
+    chip = saturated_chip()
+    chip.write(CTRL, 0x01)
+    assert chip.read(STATUS) == SATURATED
+    assert chip.clamped == (False,) * 5
