# -----------------------------------------------------------------------------
# test_tone_tracking.py : adaptive notch on loud tones, notch 3 depth
# -----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from model.afc_model import AfcChip, HowlDetector

RATE = 32000
FULL_SCALE = 2**23
RADIUS = 0xF852
QUIET = 0xFF_FFFF

ADDRESS_CTRL = 0x01
ADDRESS_MU0 = 0x08
ADDRESS_HOWL_STEP = 0x10
HOWL_EN = 0x04

# HOWL_STEP phases: the largest step to reach the tone, the reset value,
# then a step of 1. The last phase shows where the recursion settles,
# because a step of 0x10 alone dithers by about 16 Hz a step at 200 Hz.
STEPS = ((600, 0xFF), (600, 0x10), (600, 0x01))
LIMIT_HZ = 3.0


def tone_coefficient(frequency):
    return -2 * math.cos(2 * math.pi * frequency / RATE) * 65536


def coefficient_frequency(coefficient):
    return math.acos(min(max(-coefficient / 2**17, -1.0), 1.0)) * RATE / (2 * math.pi)


def sample(index, frequency, level):
    return int(round(level * (FULL_SCALE - 1) * math.sin(2 * math.pi * frequency * index / RATE)))


def tone_amplitude(samples, frequency, first):
    index = np.arange(first, first + len(samples))
    phase = 2 * np.pi * frequency * index / RATE
    values = np.asarray(samples, dtype=float)
    return 2 * math.hypot(np.mean(values * np.sin(phase)), np.mean(values * np.cos(phase)))


# =============================================================================
# Adaptive notch alone
# =============================================================================

@pytest.mark.parametrize("level", [0.001, 0.5, 1.0])
@pytest.mark.parametrize("frequency", [200, 300, 500, 1000, 2000, 4000, 7000])
def test_coefficient_settles_on_tone_at_every_level(frequency, level):
    detector = HowlDetector()
    coefficients = []
    index = 0
    for frames, step in STEPS:
        for _ in range(frames):
            detector.update(sample(index, frequency, level), [0] * 4, True, step, RADIUS, QUIET, QUIET)
            coefficients.append(detector.coefficient)
            index += 1

    # two periods of 200 Hz
    mean = float(np.mean(coefficients[-320:]))
    settled = coefficient_frequency(mean)
    print(f"{frequency} Hz at {level}: mean {mean:.1f}, ideal {tone_coefficient(frequency):.1f}, "
          f"{settled:.2f} Hz")
    assert abs(settled - frequency) < LIMIT_HZ


# =============================================================================
# Whole chip
# =============================================================================

# A full-scale tone in the feed, quiet microphones while the notch settles,
# then microphones that hear the tone loud, so that the detector engages
# and notch 3 takes the tone out of the DAC.
@pytest.mark.parametrize("frequency", [400, 1359, 7000])
def test_engaged_notch_takes_full_scale_tone_out(frequency):
    chip = AfcChip()
    chip.write(ADDRESS_CTRL, HOWL_EN)
    for lane in range(4):
        chip.write(ADDRESS_MU0 + lane, 0)
    rng = np.random.default_rng(31)
    dac = []
    engaged_at = None
    index = 0

    def frame(loud):
        nonlocal engaged_at, index
        if loud:
            microphones = [sample(index, frequency, 0.4) for _ in range(4)]
        else:
            microphones = [int(value) for value in rng.integers(-1000, 1001, 4)]
        group = chip.frame(microphones, sample(index, frequency, 1.0))
        dac.append(group[4])
        if engaged_at is None and chip.detector.engaged:
            engaged_at = index
        index += 1

    for frames, step in STEPS:
        chip.write(ADDRESS_HOWL_STEP, step)
        for _ in range(frames):
            frame(False)
    assert engaged_at is None
    while engaged_at is None or index < engaged_at + 282:
        frame(True)

    # The notched feed reaches the DAC through the Hilbert delay of 31
    # frames, and the notch's own transient falls by 30 dB in 90 frames.
    before = tone_amplitude(dac[engaged_at - 160:engaged_at], frequency, engaged_at - 160)
    after = tone_amplitude(dac[engaged_at + 122:engaged_at + 282], frequency, engaged_at + 122)
    depth = 20 * math.log10(before / after)
    frozen = coefficient_frequency(chip.detector.frozen)
    print(f"{frequency} Hz: engaged in frame {engaged_at}, frozen at {frozen:.1f} Hz, "
          f"notch 3 depth {depth:.1f} dB")
    assert abs(frozen - frequency) < LIMIT_HZ
    assert depth > 30.0
