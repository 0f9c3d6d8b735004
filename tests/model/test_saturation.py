# -----------------------------------------------------------------------------
# test_saturation.py : SATURATED status bit and its interrupt
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from model.afc_model import AfcChip
from scalar_reference import ScalarReference

FULL = 2**23 - 1
LOW = -(2**23)

CTRL, STATUS, IRQ_EN, OVERRUNS = 0x01, 0x02, 0x03, 0x04
NOTCH0_C, NOTCH0_RHO = 0x14, 0x15
SATURATED = 0x8


def plain_chip(lanes=2):
    # no shift, no detector, no adaptation
    chip = AfcChip(lanes)
    chip.write(CTRL, 0)
    for m in range(4):
        chip.write(0x08 + m, 0)
    return chip


def step_feed(before, after, switch, count):
    return [before if n < switch else after for n in range(count)]


# =============================================================================
# Errors
# =============================================================================

@pytest.mark.parametrize("lanes", [2, 4])
@pytest.mark.parametrize("microphone", range(4))
def test_each_error_alone_sets_the_bit(lanes, microphone):
    for estimate, word in ((1000, LOW), (-1000, FULL)):
        chip = plain_chip(lanes)
        outputs = [0] * 4
        outputs[microphone] = estimate
        chip.lane_bank.outputs = outputs
        microphones = [FULL, LOW, FULL, LOW]
        microphones[microphone] = word
        group = chip.frame(microphones, FULL)
        expected = [False] * 5
        expected[microphone] = True
        assert chip.clamped == tuple(expected)
        assert chip.read(STATUS) == SATURATED
        assert group[microphone] == (LOW if word == LOW else FULL)


def test_error_at_the_limit_is_not_clamped():
    chip = plain_chip()
    chip.lane_bank.outputs = [FULL, -FULL, 1, -1]
    chip.frame([-1, 0, LOW + 1, FULL - 1], 0)
    assert chip.last_group[:4] == (LOW, FULL, LOW, FULL)
    assert chip.read(STATUS) == 0

    chip.lane_bank.outputs = [FULL, -FULL, 1, -1]
    chip.frame([-2, 0, 0, 0], 0)
    assert chip.clamped == (True, False, False, False, False)
    assert chip.read(STATUS) == SATURATED


# =============================================================================
# Forward path
# =============================================================================

def test_full_scale_without_clipping_leaves_the_bit_clear():
    # e = d while the models are 0, and x = I with the shifter off
    chip = plain_chip()
    for n in range(40):
        sign = 1 if n % 2 else -1
        chip.frame([FULL, LOW, FULL * (n % 2), LOW * (1 - n % 2)], FULL if sign > 0 else LOW)
    assert chip.read(STATUS) == 0
    assert set(chip.history[:8]) == {FULL, LOW}

    # a DC feed at full scale through the shifter, once the delay line is full
    chip.write(CTRL, 0x08)
    for _ in range(70):
        chip.frame([0] * 4, FULL)
    chip.write(STATUS, SATURATED)
    for _ in range(20):
        chip.frame([0] * 4, FULL)
        assert chip.clamped == (False,) * 5
    assert chip.read(STATUS) == 0


@pytest.mark.parametrize("before, after", [(LOW, FULL), (FULL, LOW)])
def test_mixer_clamp_alone_sets_the_bit(before, after):
    frames = 100
    chip = plain_chip()
    chip.write(CTRL, 0x08)
    reference = ScalarReference(lanes=2, mu=(0,) * 4, howl_enable=False)
    feed = step_feed(before, after, 40, frames)
    limits = set()
    for n in range(frames):
        group = chip.frame([0] * 4, feed[n])
        assert group == reference.frame([0] * 4, feed[n])
        assert chip.clamped == (False,) * 4 + (reference.mixer_clamped,)
        assert bool(chip.read(STATUS)) == reference.mixer_clamped
        if reference.mixer_clamped:
            limits.add(group[4])
        chip.write(STATUS, SATURATED)
    assert limits == {FULL, LOW}


def test_shifter_off_never_clamps():
    chip = plain_chip()
    chip.write(NOTCH0_C, 0x1_FFFF)
    chip.write(NOTCH0_RHO, 0)
    chip.write(CTRL, 0x10)
    for n in range(80):
        chip.frame([0] * 4, FULL // 2 if n < 40 else LOW // 2)
    assert FULL in chip.history and LOW in chip.history
    assert chip.read(STATUS) == 0


# =============================================================================
# Saturations that do not count
# =============================================================================

def test_quadrature_clamp_alone_does_not_count():
    # a step that has not yet reached the centre tap leaves I = 0
    chip = plain_chip()
    chip.write(CTRL, 0x08)
    quadratures = []
    for n in range(31):
        chip.frame([0] * 4, FULL)
        quadratures.append(chip.shifter.quadrature())
    assert LOW in quadratures
    assert chip.read(STATUS) == 0


def test_estimate_clamp_and_notch_clamp_do_not_count():
    chip = plain_chip()
    chip.lane_bank.outputs = [FULL, LOW, FULL, LOW]
    chip.write(NOTCH0_C, 0x1_FFFF)
    chip.write(NOTCH0_RHO, 0)
    chip.write(CTRL, 0x10)
    chip.frame([0, -1, 0, -1], FULL // 2)
    chip.frame([0, -1, 0, -1], FULL // 2)
    assert chip.notches.state[0][2] == FULL
    assert chip.read(STATUS) == 0


def test_adaptation_against_the_reference():
    # loud, correlated microphones drive the models and the errors into
    # their limits
    rng = np.random.default_rng(21)
    frames = 60
    chip = AfcChip(lanes=2)
    for m in range(4):
        chip.write(0x08 + m, 0xFFFF)
    chip.write(0x0C, 1)
    chip.write(CTRL, 0x0D)
    reference = ScalarReference(lanes=2, mu=(0xFFFF,) * 4, delta=1)
    feed = [int(v) for v in rng.integers(LOW // 2, FULL // 2, frames)]
    clamped_frames = 0
    for n in range(frames):
        microphones = [feed[n - 3] if n >= 3 else 0, FULL, LOW, 0]
        assert chip.frame(microphones, feed[n]) == reference.frame(microphones, feed[n]), n
        assert chip.read(STATUS) == reference.status
        clamped_frames += chip.read(STATUS) >> 3
        chip.write(STATUS, 0xF)
        reference.status = 0
    assert clamped_frames > 0


# =============================================================================
# Clearing, interrupt and other events
# =============================================================================

def saturated_chip():
    chip = plain_chip()
    chip.lane_bank.outputs = [0, 0, 0, 1]
    chip.frame([0, 0, 0, LOW], 0)
    assert chip.read(STATUS) == SATURATED
    return chip


def test_clearing_and_interrupt():
    chip = saturated_chip()
    chip.write(IRQ_EN, 0x7)
    assert not chip.irq
    chip.write(IRQ_EN, SATURATED)
    assert chip.irq
    chip.write(STATUS, 0x7)
    assert chip.read(STATUS) == SATURATED and chip.irq
    chip.write(STATUS, SATURATED)
    assert chip.read(STATUS) == 0 and not chip.irq


def test_repeated_and_passed_groups_do_not_set_the_bit():
    chip = saturated_chip()
    chip.write(STATUS, SATURATED)

    # an overrun sends the clamped group again
    chip.overrun()
    assert chip.read(STATUS) == 0x4
    chip.write(STATUS, 0x4)

    # bypass passes full-scale words, and its edges clear the datapath
    chip.set_bypass(True)
    chip.frame([FULL, LOW, FULL, LOW], LOW)
    chip.set_bypass(False)
    assert chip.read(STATUS) == 0


def test_core_reset_keeps_the_bit():
    chip = saturated_chip()
    chip.write(CTRL, 0x01)
    assert chip.read(STATUS) == SATURATED
    assert chip.clamped == (False,) * 5
