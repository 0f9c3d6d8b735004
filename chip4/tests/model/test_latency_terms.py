# -----------------------------------------------------------------------------
# test_latency_terms.py : latency terms that the testbench checks against
# -----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from model.afc_model import AfcChip, rsh, sat24

CTRL = 0x01
MU0 = 0x08
SHIFT = 0x0D
NOTCH_C = [0x14, 0x16, 0x18, 0x1A]
NOTCH_RHO = [0x15, 0x17, 0x19, 0x1B]

SHIFT_EN = 1 << 3
ALL_NOTCHES = 0xF << 4


def notch_coefficient(frequency):
    return int(round(-2 * math.cos(2 * math.pi * frequency / 32000) * 65536)) & 0x3_FFFF


def configured_chip(lanes, shift_enable):
    chip = AfcChip(lanes)
    for notch, frequency in enumerate((1000, 2500, 4000, 6500)):
        chip.write(NOTCH_C[notch], notch_coefficient(frequency))
        chip.write(NOTCH_RHO[notch], 0xE000 + 0x400 * notch)
    for lane in range(4):
        chip.write(MU0 + lane, 0x3000)
    chip.write(SHIFT, 0xB0)
    chip.write(CTRL, ALL_NOTCHES | (SHIFT_EN if shift_enable else 0))
    return chip


def forward(feed, rests, mixer):
    # each notch adds its rest and saturates, then the mixer sum
    value = feed
    for rest in rests:
        value = sat24(value + rest)
    cosine, sine, quadrature = mixer
    return sat24(rsh(value * cosine - quadrature * sine, 17))


@pytest.mark.parametrize("lanes", [2, 4])
@pytest.mark.parametrize("shift_enable", [True, False])
@pytest.mark.parametrize("amplitude", [0.2, 1.0])
def test_outputs_follow_from_the_samples_one_frame_and_32_frames_back(lanes, shift_enable,
                                                                      amplitude):
    # Full-scale frames drive the notches and the mixer into their clamps.
    rng = np.random.default_rng(lanes * 10 + shift_enable)
    chip = configured_chip(lanes, shift_enable)
    limit = int(amplitude * (2**23 - 1))
    feeds, rests = [], []
    for frame in range(120):
        microphones = [int(v) for v in rng.integers(-limit, limit + 1, 4)]
        feed = int(rng.integers(-limit, limit + 1))
        estimates = chip.filter_outputs
        errors = chip.frame(microphones, feed)[:4]
        feeds.append(feed)
        rests.append(tuple(chip.notches.rests))

        assert list(errors) == [sat24(d - y) for d, y in zip(microphones, estimates)]
        source = frame - 31
        centre = feeds[source] if source >= 0 else 0
        centre_rests = rests[source] if source >= 0 else (0,) * 4
        assert chip.last_group[4] == forward(centre, centre_rests, chip.shifter.mixer_terms)


def test_a_clear_gives_zero_feed_at_the_centre():
    chip = configured_chip(4, True)
    for frame in range(40):
        chip.frame([0] * 4, 1 << 21)
    chip.write(CTRL, ALL_NOTCHES | SHIFT_EN | 1)
    for frame in range(31):
        chip.frame([0] * 4, 1 << 21)
        assert chip.last_group[4] == forward(0, (0,) * 4, chip.shifter.mixer_terms)
