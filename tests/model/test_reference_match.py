# -----------------------------------------------------------------------------
# test_reference_match.py : model against the per-tap scalar re-derivation
# -----------------------------------------------------------------------------

import math

import numpy as np

from model.afc_model import AfcChip
from scalar_reference import ScalarReference, scalar_sweep

FULL_SCALE = 2**23


def noise(rng, count, level):
    values = np.round(rng.standard_normal(count) * level * FULL_SCALE)
    return [int(v) for v in np.clip(values, -FULL_SCALE, FULL_SCALE - 1)]


def run_pair(chip, reference, microphones, feed):
    held = []
    for n in range(len(feed)):
        expected = reference.frame(microphones[n], feed[n])
        group = chip.frame(microphones[n], feed[n])
        assert group == expected, f"frame {n}: {group} != {expected}"
        held.append(chip.partition_zero_held)
    assert held == reference.held
    assert chip.filter_outputs == tuple(reference.outputs)
    assert np.array_equal(chip.coefficients, np.array(reference.weights, dtype=np.int64))
    assert chip.read(0x02) == reference.status
    return held


# =============================================================================
# Scenarios
# =============================================================================

def test_noise_with_notches_and_wide_shift():
    rng = np.random.default_rng(11)
    frames = 70
    chip = AfcChip()
    chip.write(0x01, 0x0C | 0x30)
    chip.write(0x14, (-92682) & 0x3FFFF)
    chip.write(0x15, 0xF000)
    chip.write(0x16, 40000)
    chip.write(0x17, 0xE000)
    chip.write(0x0D, 0xFF)
    chip.write(0x09, 0x4000)
    reference = ScalarReference(
        mu=(0x0CCD, 0x4000, 0x0CCD, 0x0CCD), shift=0xFF,
        notch_enable=(True, True, False, False), notch_c=(-92682, 40000, 0, 0),
        notch_rho=(0xF000, 0xE000, 0, 0xF852),
    )
    feed = noise(rng, frames, 0.1)
    microphones = list(zip(*(noise(rng, frames, 0.05) for _ in range(4))))
    run_pair(chip, reference, microphones, feed)


def test_saturating_steps_and_coefficients():
    rng = np.random.default_rng(12)
    frames = 40
    chip = AfcChip()
    for m in range(4):
        chip.write(0x08 + m, 0xFFFF)
    chip.write(0x0C, 1)
    chip.write(0x01, 0x0D)
    reference = ScalarReference(mu=(0xFFFF,) * 4, delta=1)
    feed = noise(rng, frames, 0.9)
    microphones = list(zip(*(noise(rng, frames, 0.9) for _ in range(4))))
    run_pair(chip, reference, microphones, feed)

    factors = np.array(reference.factors)
    assert np.any(factors == 2**23 - 1) and np.any(factors == -(2**23))


def test_two_lanes_without_shifter():
    rng = np.random.default_rng(13)
    frames = 70
    chip = AfcChip(lanes=2)
    chip.write(0x01, 0x04)
    chip.write(0x0D, 5)
    mu = (0x1000, 0x0800, 0x2000, 0x0CCD)
    for m in range(4):
        chip.write(0x08 + m, mu[m])
    reference = ScalarReference(lanes=2, mu=mu, shift=5, shift_enable=False)
    feed = noise(rng, frames, 0.1)
    microphones = list(zip(*(noise(rng, frames, 0.05) for _ in range(4))))
    run_pair(chip, reference, microphones, feed)
    assert chip.coefficients.shape == (4, 1024)
    assert np.array_equal(chip.lane_words(1)[1024:], chip.coefficients[3])


def test_onset_after_silence_holds_partition_zero():
    rng = np.random.default_rng(14)
    frames = 72
    chip = AfcChip()
    chip.write(0x0C, 0x1000)
    reference = ScalarReference(delta=0x1000, initial_delta=0x20000)
    feed = [0] * 5 + noise(rng, frames - 5, 0.1)
    microphones = list(zip(*(noise(rng, frames, 0.01) for _ in range(4))))
    held = run_pair(chip, reference, microphones, feed)
    assert held[40] and held[65] and not held[67]


def test_detector_engages_in_both():
    frames = 1400
    chip = AfcChip()
    for m in range(4):
        chip.write(0x08 + m, 0)
    chip.write(0x10, 64)
    reference = ScalarReference(mu=(0,) * 4, howl_step=64)
    feed = []
    microphones = []
    for n in range(frames):
        amplitude = 0.01 * 1.006 ** min(n, 700) if n < 1100 else 0.0
        value = int(round(amplitude * FULL_SCALE * math.sin(2 * math.pi * 5000 * n / 32000)))
        microphones.append((value,) * 4)
        feed.append(value)
    for n in range(frames):
        assert chip.frame(microphones[n], feed[n]) == reference.frame(microphones[n], feed[n]), n
        assert chip.detector.coefficient == reference.anf
        assert [chip.detector.q1, chip.detector.q2] == reference.anf_history
        assert chip.detector.level == reference.level
        assert chip.detector.engaged == reference.engaged
    assert chip.read(0x02) == 3 and reference.status == 3
    assert chip.read(0x07) == reference.frozen & 0x3FFFF


def test_sweep_extremes_against_per_tap_loop():
    rng = np.random.default_rng(15)
    chip = AfcChip()
    bank = chip.lane_bank
    limit = 2**31
    for trial in range(3):
        weights = rng.integers(-limit, limit, size=(4, 2048), dtype=np.int64)
        weights[:, ::7] = limit - 1
        weights[:, 3::7] = -limit
        samples = rng.integers(-(2**23), 2**23, size=2049, dtype=np.int64)
        samples[::5] = 2**23 - 1
        samples[1::5] = -(2**23)
        factors = rng.integers(-(2**23), 2**23, size=(4, 16), dtype=np.int64)
        factors[:, ::3] = 2**23 - 1
        factors[:, 1::3] = -(2**23)
        bank.weights = weights.copy()
        bank.sweep(samples, factors)
        for m in range(4):
            expected = [int(v) for v in weights[m]]
            output = scalar_sweep(expected, [int(g) for g in factors[m]], [int(v) for v in samples])
            assert bank.outputs[m] == output
            assert bank.weights[m].tolist() == expected
        assert np.any(bank.weights == limit - 1) and np.any(bank.weights == -limit)
        assert set(bank.outputs) & {2**23 - 1, -(2**23)}
