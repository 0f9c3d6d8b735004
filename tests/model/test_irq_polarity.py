# -----------------------------------------------------------------------------
# test_irq_polarity.py : IRQ_POL and the level of irq
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from model.afc_model import AfcChip

CTRL, STATUS, IRQ_EN, ID = 0x01, 0x02, 0x03, 0x00
CORE_RST = 0x001
IRQ_POL = 0x100
CTRL_RESET = 0x00C
SOURCES = {"engage": 0x1, "release": 0x2, "overrun": 0x4, "saturated": 0x8}


def test_reset_value_and_read_back():
    chip = AfcChip()
    assert chip.read(CTRL) == CTRL_RESET
    assert not chip.irq
    chip.write(CTRL, CTRL_RESET | IRQ_POL)
    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL
    assert chip.irq

    # bits above 8 stay unused
    chip.write(CTRL, 0xFFFF_FF00)
    assert chip.read(CTRL) == IRQ_POL


@pytest.mark.parametrize("source", sorted(SOURCES))
def test_each_source_at_both_polarities(source):
    bit = SOURCES[source]
    chip = AfcChip()
    chip.write(IRQ_EN, bit)
    levels = []
    for polarity in (0, IRQ_POL):
        chip.write(CTRL, CTRL_RESET | polarity)
        chip.status = 0
        idle = chip.irq
        chip.status = bit
        levels.append((idle, chip.irq))

        # a disabled source leaves the line idle
        chip.status = 0xF & ~bit
        assert chip.irq == idle
    assert levels == [(False, True), (True, False)]


def test_clear_returns_the_line_to_idle():
    chip = AfcChip()
    chip.write(IRQ_EN, 0xF)
    chip.write(CTRL, CTRL_RESET | IRQ_POL)
    chip.status = 0x5
    chip.write(STATUS, 0x1)
    assert not chip.irq
    chip.write(STATUS, 0x4)
    assert chip.irq and chip.read(STATUS) == 0


def test_core_reset_write_stores_and_keeps_the_bit():
    chip = AfcChip()
    chip.write(IRQ_EN, 0x4)
    chip.overrun()
    chip.write(CTRL, CORE_RST | CTRL_RESET | IRQ_POL)
    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL
    assert chip.read(STATUS) == 0x4 and not chip.irq

    # a clear by the bypass strap keeps it too
    chip.set_bypass(True)
    chip.set_bypass(False)
    assert chip.read(CTRL) == CTRL_RESET | IRQ_POL and not chip.irq

    chip.write(CTRL, CORE_RST | CTRL_RESET)
    assert chip.read(CTRL) == CTRL_RESET and chip.irq


def test_chip_reset_leaves_the_line_low():
    chip = AfcChip()
    chip.write(CTRL, CTRL_RESET | IRQ_POL)
    assert chip.irq
    chip = AfcChip()
    assert chip.read(CTRL) == CTRL_RESET and not chip.irq


@pytest.mark.parametrize("lanes", [2, 4])
def test_version_field_tells_the_release(lanes):
    word = AfcChip(lanes).read(ID)
    assert word >> 8 == 0xAFC001
    assert word >> 4 & 0xF == 2
    assert word & 0xF == lanes


def test_polarity_leaves_the_datapath_alone():
    rng = np.random.default_rng(41)
    plain = AfcChip()
    inverted = AfcChip()
    inverted.write(CTRL, CTRL_RESET | IRQ_POL)
    for _ in range(40):
        microphones = [int(v) for v in rng.integers(-(2**22), 2**22, 4)]
        feed = int(rng.integers(-(2**22), 2**22))
        assert plain.frame(microphones, feed) == inverted.frame(microphones, feed)
        assert plain.read(STATUS) == inverted.read(STATUS)
