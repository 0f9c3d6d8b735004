# -----------------------------------------------------------------------------
# test_registers.py : register map, resets, bypass and overruns
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from model.afc_model import AfcChip

RESET_VALUES = {
    0x00: 0xAFC0_0124, 0x01: 0x0000_000C, 0x02: 0, 0x03: 0, 0x04: 0, 0x05: 0, 0x06: 0,
    0x07: 0, 0x08: 0x0CCD, 0x09: 0x0CCD, 0x0A: 0x0CCD, 0x0B: 0x0CCD, 0x0C: 0x0002_0000,
    0x0D: 0x50, 0x0E: 0x0020_0000, 0x0F: 0x0008_0000, 0x10: 0x10, 0x11: 0xF852, 0x12: 0,
    0x13: 0, 0x14: 0, 0x15: 0, 0x16: 0, 0x17: 0, 0x18: 0, 0x19: 0, 0x1A: 0, 0x1B: 0xF852,
}

MASKS = {
    0x01: 0x1FE, 0x03: 0xF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x0B: 0xFFFF,
    0x0C: 0xFFFF_FFFF, 0x0D: 0xFF, 0x0E: 0xFF_FFFF, 0x0F: 0xFF_FFFF, 0x10: 0xFF, 0x11: 0xFFFF,
    0x14: 0x3_FFFF, 0x15: 0xFFFF, 0x16: 0x3_FFFF, 0x17: 0xFFFF, 0x18: 0x3_FFFF, 0x19: 0xFFFF,
    0x1A: 0x3_FFFF, 0x1B: 0xFFFF,
}


def test_reset_values_and_unused_addresses():
    chip = AfcChip()
    for address in range(128):
        assert chip.read(address) == RESET_VALUES.get(address, 0), hex(address)
    assert AfcChip(lanes=2).read(0x00) == 0xAFC0_0122
    with pytest.raises(ValueError):
        AfcChip(lanes=3)


def test_writable_fields_and_ignored_writes():
    chip = AfcChip()
    for address in range(128):
        chip.write(address, 0xFFFF_FFFF)
    for address in range(128):
        expected = MASKS.get(address, 0)
        if address == 0x00:
            expected = 0xAFC0_0124
        assert chip.read(address) == expected, hex(address)


def test_status_clears_by_written_ones():
    chip = AfcChip()
    chip.status = 0xF
    chip.write(0x02, 0x5)
    assert chip.read(0x02) == 0xA
    chip.write(0x02, 0x0)
    assert chip.read(0x02) == 0xA
    chip.write(0x02, 0xFFFF_FFF7)
    assert chip.read(0x02) == 0x8
    chip.write(0x02, 0x8)
    assert chip.read(0x02) == 0x0


def test_overrun_count_status_and_repeated_group():
    chip = AfcChip()
    chip.write(0x03, 0x4)
    group = chip.frame([100, 200, 300, 400], 500)
    sweep = chip.sweep_index
    for _ in range(3):
        chip.overrun()
    assert chip.last_group == group and chip.sweep_index == sweep
    assert chip.read(0x04) == 3 and chip.read(0x02) == 0x4 and chip.irq
    chip.write(0x04, 0)
    assert chip.read(0x04) == 0 and chip.read(0x02) == 0x4
    chip.overruns = 0xFFFE
    chip.overrun()
    chip.overrun()
    assert chip.read(0x04) == 0xFFFF


def warm_chip():
    chip = AfcChip()
    rng = np.random.default_rng(31)
    for n in range(40):
        chip.frame([int(v) for v in rng.integers(-(2**20), 2**20, 4)], int(rng.integers(-(2**21), 2**21)))
    chip.write(0x03, 0x7)
    chip.status = 0x4
    chip.overruns = 9
    return chip


def assert_cleared(chip):
    assert not np.any(chip.coefficients) and not np.any(chip.history)
    assert chip.filter_outputs == (0, 0, 0, 0)
    assert chip.sweep_index == 0 and chip.nco_phase == 0
    assert chip.detector_state == {"coefficient": 0, "level": 0, "engaged": False, "frozen": 0, "q1": 0, "q2": 0}
    assert chip.powers_in_use == (0,) * 16
    assert chip.last_group == (0, 0, 0, 0, 0)


def test_core_reset_clears_datapath_only():
    chip = warm_chip()
    chip.write(0x0C, 0x1234)
    chip.write(0x01, 0x0C | 0x20 | 1)
    assert chip.read(0x01) == 0x2C
    assert_cleared(chip)
    assert chip.read(0x04) == 9 and chip.read(0x02) == 0x4 and chip.read(0x0C) == 0x1234

    # the next tick is sweep 0 again
    fresh = AfcChip()
    fresh.write(0x0C, 0x1234)
    fresh.write(0x01, 0x2D)
    for n in range(40):
        assert chip.frame([n, -n, 2 * n, 0], 1000 * n) == fresh.frame([n, -n, 2 * n, 0], 1000 * n)


def test_bypass_passes_words_and_clears_on_release():
    chip = warm_chip()
    chip.set_bypass(True)
    assert_cleared(chip)
    assert chip.frame([1, -2, 3, -4], 5) == (1, -2, 3, -4, 5)
    assert chip.last_group == (1, -2, 3, -4, 5)
    chip.overrun()
    assert chip.read(0x04) == 9
    assert chip.sweep_index == 0 and not np.any(chip.history)

    chip.set_bypass(False)
    assert_cleared(chip)
    fresh = AfcChip()
    for n in range(5):
        assert chip.frame([n] * 4, 3000 * n) == fresh.frame([n] * 4, 3000 * n)


def test_sample_range_is_checked():
    chip = AfcChip()
    with pytest.raises(ValueError):
        chip.frame([2**23, 0, 0, 0], 0)
    with pytest.raises(ValueError):
        chip.frame([0, 0, 0, 0], -(2**23) - 1)


def test_detector_fields_read_formats():
    chip = AfcChip()
    chip.detector.coefficient = -5
    chip.detector.frozen = -6
    chip.detector.engaged = True
    assert chip.read(0x12) == 0xFFFF_FFFB
    assert chip.read(0x07) == 0x8000_0000 | 0x3_FFFA


def test_transmit_words():
    chip = AfcChip()
    chip.set_bypass(True)
    chip.frame([1, -1, 2**23 - 1, -(2**23)], -2)
    microphones, dac = chip.transmit_words
    assert microphones == [0x100, 0xFFFF_FF00, 0x7FFF_FF00, 0x8000_0000, 0, 0, 0, 0]
    assert dac == [0xFFFF_FE00] + [0] * 7
