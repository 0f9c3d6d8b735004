# -----------------------------------------------------------------------------
# test_detector.py : howling detector engage, release and interrupt
# -----------------------------------------------------------------------------

import math

import numpy as np

from model.afc_model import AfcChip

RATE = 32000
FULL_SCALE = 2**23
TONE = 4000.0


def howling_chip():
    chip = AfcChip()
    for m in range(4):
        chip.write(0x08 + m, 0)
    chip.write(0x10, 128)
    chip.write(0x03, 0x3)
    return chip


def howl_amplitude(n):
    # steady, growing, held, then gone
    if n < 800:
        return 0.01
    if n < 1700:
        return min(0.01 * 1.005 ** (n - 800), 0.5)
    return 0.0


def run_howl(chip, frames, record):
    rng = np.random.default_rng(21)
    hiss = rng.standard_normal((frames, 4)) * 1e-4 * FULL_SCALE
    for n in range(frames):
        value = howl_amplitude(n) * FULL_SCALE * math.sin(2 * math.pi * TONE * n / RATE)
        microphones = [int(round(value + hiss[n, m])) for m in range(4)]
        feed = chip.last_group[0]
        group = chip.frame(microphones, feed)
        record.append((n, group[4], chip.read(0x02), chip.irq, chip.read(0x07), feed))


def test_detector_engages_on_howl_and_releases_after_it():
    chip = howling_chip()
    record = []
    run_howl(chip, 2200, record)

    engage = next(n for n, _, status, *_ in record if status & 1)
    release = next(n for n, _, status, *_ in record if status & 2)
    print(f"detector engaged at frame {engage}, released at frame {release}")
    assert 1300 < engage < 1550
    assert 1700 < release < 2150

    # engaged state and interrupt
    _, _, status, irq, state, _ = record[engage]
    assert status == 1 and irq
    assert state >> 31 == 1
    frozen = state & 0x3FFFF
    frozen -= (frozen >> 17) << 18
    centre = math.acos(-frozen / 2**17) * RATE / (2 * math.pi)
    # the loop passes the shifter on every round trip, so the tone drifts up
    assert abs(centre - TONE) < 60.0
    assert all(not entry[3] for entry in record[:engage])

    # notch 3 removes the howl from the DAC
    def gain(first, last):
        dac = np.array([entry[1] for entry in record[first:last]], dtype=float)
        feed = np.array([entry[5] for entry in record[first:last]], dtype=float)
        return 10 * math.log10(np.mean(dac**2) / np.mean(feed**2))

    # the growing tone leaks through until its level settles at frame 1585
    print(f"feed to DAC {gain(engage - 100, engage):.1f} dB before engage, "
          f"{gain(1620, 1700):.1f} dB after")
    assert abs(gain(engage - 100, engage)) < 2.0
    assert gain(1620, 1700) < -10.0

    # release
    _, _, status, irq, state, _ = record[release]
    assert status == 3 and irq
    assert state >> 31 == 0 and state & 0x3FFFF == frozen & 0x3FFFF
    chip.write(0x02, 0x3)
    assert chip.read(0x02) == 0 and not chip.irq


def test_interrupt_follows_its_enable_and_clear():
    chip = howling_chip()
    chip.write(0x03, 0x2)
    record = []
    run_howl(chip, 1600, record)
    assert record[-1][2] == 1 and not record[-1][3]
    chip.write(0x03, 0x1)
    assert chip.irq
    chip.write(0x02, 0x2)
    assert chip.irq
    chip.write(0x02, 0x1)
    assert not chip.irq


def test_enabled_detector_owns_notch_three():
    chip = AfcChip()
    chip.write(0x1A, (-80000) & 0x3FFFF)
    chip.write(0x01, 0x0C | 0x80)
    chip.frame([0] * 4, 1000)
    assert chip.notches.state[3] == [0, 0, 0, 0]
    chip.write(0x0F, 0)
    chip.detector.engaged = True
    chip.detector.frozen = -70000
    chip.frame([0] * 4, 1000)
    chip.frame([0] * 4, 1000)
    assert chip.notches.state[3][:2] == [1000, 1000]
    assert chip.notches.state[3][2] != 1000


def test_disabled_detector_returns_notch_three_to_registers():
    chip = howling_chip()
    record = []
    run_howl(chip, 1600, record)
    assert chip.read(0x07) >> 31 == 1
    coefficient = chip.read(0x12)
    level = chip.detector.level

    chip.write(0x01, 0x08)
    chip.frame([0] * 4, 0)
    assert chip.read(0x07) >> 31 == 0
    assert chip.read(0x12) == coefficient
    assert chip.detector.level == level

    # notch 3 from its registers
    chip.write(0x1A, (-80000) & 0x3FFFF)
    chip.write(0x01, 0x08 | 0x80)
    chip.frame([0] * 4, 1000)
    assert chip.notches.state[3][0] == 1000
    chip.write(0x01, 0x08)
    chip.frame([0] * 4, 1000)
    assert chip.notches.state[3] == [0, 0, 0, 0]
