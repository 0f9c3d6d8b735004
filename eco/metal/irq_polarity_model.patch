diff -ruN a/model/afc_model.py b/model/afc_model.py
--- a/model/afc_model.py
+++ b/model/afc_model.py
@@ -65,13 +65,14 @@
 ADDR_ANF_COEF    = 0x12
 ADDR_NOTCH0_C    = 0x14
 
-ID_VERSION       = 1
+ID_VERSION       = 2
 
 CTRL_CORE_RST    = 1 << 0
 CTRL_TDM_RST     = 1 << 1
 CTRL_HOWL_EN     = 1 << 2
 CTRL_SHIFT_EN    = 1 << 3
 CTRL_NOTCH_SHIFT = 4
+CTRL_IRQ_POL     = 1 << 8
 
 STATUS_HOWL_ENGAGE  = 1 << 0
 STATUS_HOWL_RELEASE = 1 << 1
@@ -81,7 +82,7 @@
 
 # Writable registers: address, mask, reset value
 WRITABLE = {
-    ADDR_CTRL:            (0x0000_00FE, 0x0000_000C),
+    ADDR_CTRL:            (0x0000_01FE, 0x0000_000C),
     ADDR_IRQ_EN:          (0x0000_000F, 0x0000_0000),
     ADDR_MU0 + 0:         (0x0000_FFFF, 0x0000_0CCD),
     ADDR_MU0 + 1:         (0x0000_FFFF, 0x0000_0CCD),
@@ -520,7 +521,8 @@
 
     @property
     def irq(self):
-        return bool(self.status & self.registers[ADDR_IRQ_EN])
+        request = bool(self.status & self.registers[ADDR_IRQ_EN])
+        return request != bool(self.registers[ADDR_CTRL] & CTRL_IRQ_POL)
 
     def register_signed(self, address, bits):
         return signed(self.registers[address], bits)
diff -ruN a/tests/model/test_irq_polarity.py b/tests/model/test_irq_polarity.py
--- a/tests/model/test_irq_polarity.py
+++ b/tests/model/test_irq_polarity.py
@@ -0,0 +1,102 @@
+# -----------------------------------------------------------------------------
+# test_irq_polarity.py : IRQ_POL and the level of irq
+# -----------------------------------------------------------------------------
+
+import numpy as np
+import pytest
+
+from model.afc_model import AfcChip
+
+CTRL, STATUS, IRQ_EN, ID = 0x01, 0x02, 0x03, 0x00
+CORE_RST = 0x001
+IRQ_POL = 0x100
+CTRL_RESET = 0x00C
+SOURCES = {"engage": 0x1, "release": 0x2, "overrun": 0x4, "saturated": 0x8}
+
+
+def test_reset_value_and_read_back():
+    chip = AfcChip()
+    assert chip.read(CTRL) == CTRL_RESET
+    assert not chip.irq
+    chip.write(CTRL, CTRL_RESET | IRQ_POL)
+    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL
+    assert chip.irq
+
+    # bits above 8 stay unused
+    chip.write(CTRL, 0xFFFF_FF00)
+    assert chip.read(CTRL) == IRQ_POL
+
+
+@pytest.mark.parametrize("source", sorted(SOURCES))
+def test_each_source_at_both_polarities(source):
+    bit = SOURCES[source]
+    chip = AfcChip()
+    chip.write(IRQ_EN, bit)
+    levels = []
+    for polarity in (0, IRQ_POL):
+        chip.write(CTRL, CTRL_RESET | polarity)
+        chip.status = 0
+        idle = chip.irq
+        chip.status = bit
+        levels.append((idle, chip.irq))
+
+        # a disabled source leaves the line idle
+        chip.status = 0xF & ~bit
+        assert chip.irq == idle
+    assert levels == [(False, True), (True, False)]
+
+
+def test_clear_returns_the_line_to_idle():
+    chip = AfcChip()
+    chip.write(IRQ_EN, 0xF)
+    chip.write(CTRL, CTRL_RESET | IRQ_POL)
+    chip.status = 0x5
+    chip.write(STATUS, 0x1)
+    assert not chip.irq
+    chip.write(STATUS, 0x4)
+    assert chip.irq and chip.read(STATUS) == 0
+
+
+def test_core_reset_write_stores_and_keeps_the_bit():
+    chip = AfcChip()
+    chip.write(IRQ_EN, 0x4)
+    chip.overrun()
+    chip.write(CTRL, CORE_RST | CTRL_RESET | IRQ_POL)
+    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL
+    assert chip.read(STATUS) == 0x4 and not chip.irq
+
+    # a clear by the bypass strap keeps it too
+    chip.set_bypass(True)
+    chip.set_bypass(False)
+    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL and not chip.irq
+
+    chip.write(CTRL, CORE_RST | CTRL_RESET)
+    assert chip.read(CTRL) == CTRL_RESET and chip.irq
+
+
+def test_chip_reset_leaves_the_line_low():
+    chip = AfcChip()
+    chip.write(CTRL, CTRL_RESET | IRQ_POL)
+    assert chip.irq
+    chip = AfcChip()
+    assert chip.read(CTRL) == CTRL_RESET and not chip.irq
+
+
+@pytest.mark.parametrize("lanes", [2, 4])
+def test_version_field_tells_the_release(lanes):
+    word = AfcChip(lanes).read(ID)
+    assert word >> 8 == 0xAFC001
+    assert word >> 4 & 0xF == 2
+    assert word & 0xF == lanes
+
+
+def test_polarity_leaves_the_datapath_alone():
+    rng = np.random.default_rng(41)
+    plain = AfcChip()
+    inverted = AfcChip()
+    inverted.write(CTRL, CTRL_RESET | IRQ_POL)
+    for _ in range(40):
+        microphones = [int(v) for v in rng.integers(-(2**22), 2**22, 4)]
+        feed = int(rng.integers(-(2**22), 2**22))
+        assert plain.frame(microphones, feed) == inverted.frame(microphones, feed)
+        assert plain.read(STATUS) == inverted.read(STATUS)
diff -ruN a/tests/model/test_registers.py b/tests/model/test_registers.py
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -8,14 +8,14 @@
 from model.afc_model import AfcChip
 
 RESET_VALUES = {
-    0x00: 0xAFC0_0114, 0x01: 0x0000_000C, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0,
+    0x00: 0xAFC0_0124, 0x01: 0x0000_000C, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0,
     0x07: 0, 0x08: 0x0CCD, 0x09: 0x0CCD, 0x0A: 0x0CCD, 0x0B: 0x0CCD, 0x0C: 0x0002_0000,
     0x0D: 0x50, 0x0E: 0x0020_0000, 0x0F: 0x0008_0000, 0x10: 0x10, 0x11: 0xF852, 0x12: 0,
     0x13: 0, 0x14: 0, 0x15: 0, 0x16: 0, 0x17: 0, 0x18: 0, 0x19: 0, 0x1A: 0, 0x1B: 0xF852,
 }
 
 MASKS = {
-    0x01: 0xFE, 0x03: 0xF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x0B: 0xFFFF,
+    0x01: 0x1FE, 0x03: 0xF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x0B: 0xFFFF,
     0x0C: 0xFFFF_FFFF, 0x0D: 0xFF, 0x0E: 0xFF_FFFF, 0x0F: 0xFF_FFFF, 0x10: 0xFF, 0x11: 0xFFFF,
     0x14: 0x3_FFFF, 0x15: 0xFFFF, 0x16: 0x3_FFFF, 0x17: 0xFFFF, 0x18: 0x3_FFFF, 0x19: 0xFFFF,
     0x1A: 0x3_FFFF, 0x1B: 0xFFFF,
@@ -26,7 +26,7 @@
     chip = AfcChip()
     for address in range(128):
         assert chip.read(address) == RESET_VALUES.get(address, 0), hex(address)
-    assert AfcChip(lanes=2).read(0x00) == 0xAFC0_0112
+    assert AfcChip(lanes=2).read(0x00) == 0xAFC0_0122
     with pytest.raises(ValueError):
         AfcChip(lanes=3)
 
@@ -38,7 +38,7 @@
     for address in range(128):
         expected = MASKS.get(address, 0)
         if address == 0x00:
-            expected = 0xAFC0_0114
+            expected = 0xAFC0_0124
         assert chip.read(address) == expected, hex(address)
 
 
