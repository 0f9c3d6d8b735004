# -----------------------------------------------------------------------------
# test_adaptive_notch.py : adaptive notch on loud tones, notch 3 depth
# -----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from model.afc_model import AfcChip, HowlDetector

RATE       = 32000
FULL_SCALE = (1 << 23) - 1
RADIUS     = 0xF852

# HOWL_STEP and the frames that it is held, from a cleared detector. The
# last stage of unit steps settles the sign-sign loop closely enough that
# the mean coefficient gives the tone to within a fraction of a hertz.
SCHEDULE       = ((0xFF, 600), (0x10, 300), (0x01, 900))
SETTLED_FRAMES = 512
TOLERANCE_HZ   = 3.0

FREQUENCIES = (200, 300, 400, 700, 1000, 1359, 2000, 3000, 5000, 7000)
LEVELS      = (0.001, 0.5, 1.0)


def tone(frame, frequency, level):
    return int(round(level * FULL_SCALE * math.sin(2 * math.pi * frequency * frame / RATE)))


def ideal_coefficient(frequency):
    return -2 * math.cos(2 * math.pi * frequency / RATE) * 65536


def coefficient_frequency(coefficient):
    cosine = min(max(-coefficient / 131072, -1.0), 1.0)
    return math.acos(cosine) * RATE / (2 * math.pi)


def tone_amplitude(samples, frequency, first):
    frames = np.arange(first, first + len(samples))
    phase = 2 * math.pi * frequency * frames / RATE
    return 2 * math.hypot(np.dot(samples, np.sin(phase)), np.dot(samples, np.cos(phase))) / len(samples)


# =============================================================================
# Adaptive notch alone
# =============================================================================

@pytest.mark.parametrize("level", LEVELS)
@pytest.mark.parametrize("frequency", FREQUENCIES)
def test_adaptive_notch_settles_on_tone(frequency, level):
    detector = HowlDetector()
    trace = []
    frame = 0
    for step, frames in SCHEDULE:
        for _ in range(frames):
            detector.update(tone(frame, frequency, level), [0] * 4, True, step, RADIUS, 0xFF_FFFF, 0)
            trace.append(detector.coefficient)
            frame += 1

    settled = sum(trace[-SETTLED_FRAMES:]) / SETTLED_FRAMES
    found = coefficient_frequency(settled)
    print(f"{frequency} Hz at {level} of full scale: coefficient {settled:.1f} "
          f"(ideal {ideal_coefficient(frequency):.1f}), {found:.2f} Hz")
    assert abs(found - frequency) < TOLERANCE_HZ


# =============================================================================
# Notch 3 at the DAC
# =============================================================================

# Loud microphones from LOUD_FRAME on engage the detector and hold it
# engaged. Notch 3 starts from a zero state and its transient decays by rho
# each frame, so the depth is measured 160 frames after the engage.
LOUD_FRAME   = 1800
LOUD_LEVEL   = 0.4
DEPTH_FIRST  = 160
DEPTH_FRAMES = 64
DEPTH_DB     = 30.0


@pytest.mark.parametrize("frequency, level", [(400, 0.5), (1000, 0.5), (3000, 1.0)])
def test_engaged_notch_takes_loud_tone_out(frequency, level):
    chip = AfcChip(lanes=2)
    chip.write(0x01, 0x04)
    for m in range(4):
        chip.write(0x08 + m, 0)
    rng = np.random.default_rng(31)

    starts = {}
    frame = 0
    for step, frames in SCHEDULE:
        starts[frame] = step
        frame += frames

    dac = []
    engaged_at = None
    for frame in range(LOUD_FRAME + DEPTH_FIRST + DEPTH_FRAMES):
        if frame in starts:
            chip.write(0x10, starts[frame])
        if frame < LOUD_FRAME:
            microphones = [int(value) for value in rng.integers(-1000, 1001, 4)]
        else:
            microphones = [int(LOUD_LEVEL * FULL_SCALE)] * 4
        group = chip.frame(microphones, tone(frame, frequency, level))
        dac.append(group[4])
        if engaged_at is None and chip.detector.engaged:
            engaged_at = frame
    assert engaged_at == LOUD_FRAME
    assert chip.detector.engaged

    frozen = coefficient_frequency(chip.detector.frozen)
    dac = np.array(dac, dtype=float)
    before = tone_amplitude(dac[LOUD_FRAME - DEPTH_FRAMES : LOUD_FRAME], frequency, LOUD_FRAME - DEPTH_FRAMES)
    first = LOUD_FRAME + DEPTH_FIRST
    after = tone_amplitude(dac[first:], frequency, first)
    depth = 20 * math.log10(before / after)
    print(f"{frequency} Hz at {level} of full scale: frozen at {frozen:.1f} Hz, "
          f"tone at the DAC {depth:.1f} dB lower")
    assert depth > DEPTH_DB
