# -----------------------------------------------------------------------------
# test_forward_path.py : notches, Hilbert filter, NCO and shift frequency
# -----------------------------------------------------------------------------

import math

import numpy as np

from model.afc_model import AfcChip, NotchBank, Shifter

RATE = 32000
FULL_SCALE = 2**23


def tone(frequency, count, amplitude, phase=0.0):
    return [
        int(round(amplitude * FULL_SCALE * math.cos(2 * math.pi * frequency * n / RATE + phase)))
        for n in range(count)
    ]


def level_db(values):
    values = np.asarray(values, dtype=float)
    return 10 * math.log10(np.mean(values**2) / FULL_SCALE**2 + 1e-30)


# =============================================================================
# Notch biquads
# =============================================================================

def notch_response(frequency, centre, radius=0xF852):
    bank = NotchBank()
    coefficient = int(round(-2 * math.cos(2 * math.pi * centre / RATE) * 2**16))
    samples = tone(frequency, 4000, 0.5)
    outputs = [bank.process(v, [True, False, False, False], [coefficient, 0, 0, 0], [radius, 0, 0, 0])
               for v in samples]
    return level_db(outputs[2000:]) - level_db(samples[2000:])


def test_notch_removes_its_centre_frequency():
    for centre in (500.0, 1000.0, 3150.0, 7000.0):
        assert notch_response(centre, centre) < -50.0
        assert abs(notch_response(centre * 2.2, centre)) < 0.6


def test_disabled_notch_passes_and_clears_its_state():
    bank = NotchBank()
    for value in (1000, -2000, 3000):
        bank.process(value, [True] * 4, [-60000] * 4, [0xF000] * 4)
    assert any(any(state) for state in bank.state)
    assert bank.process(12345, [False] * 4, [-60000] * 4, [0xF000] * 4) == 12345
    assert all(state == [0, 0, 0, 0] for state in bank.state)


# =============================================================================
# Hilbert filter and NCO
# =============================================================================

def test_disabled_shifter_delays_by_31_frames():
    chip = AfcChip()
    chip.write(0x01, 0x04)
    feed = [(n * 7919) % 200001 - 100000 for n in range(80)]
    dac = [chip.frame([0] * 4, value)[4] for value in feed]
    assert dac[:31] == [0] * 31
    assert dac[31:] == feed[:-31]
    assert chip.nco_phase == 0


def test_quadrature_is_sine_at_the_centre_tap():
    shifter = Shifter()
    frequency = 2000.0
    for n in range(200):
        shifter.process(int(round(0.5 * FULL_SCALE * math.cos(2 * math.pi * frequency * n / RATE))), False, 32)
        if n >= 62:
            centre = n - 31
            expected = 0.5 * FULL_SCALE * math.sin(2 * math.pi * frequency * centre / RATE)
            assert abs(shifter.quadrature() - expected) < 0.004 * FULL_SCALE


def test_nco_phase_advance_and_clamp():
    for setting, used in ((5, 32), (32, 32), (80, 80), (192, 192), (255, 192)):
        chip = AfcChip()
        chip.write(0x0D, setting)
        for _ in range(50):
            chip.frame([0] * 4, 0)
        assert chip.nco_phase == (50 * used * 8389) % 2**32
        assert chip.read(0x0D) == setting


# =============================================================================
# Shift frequency from the DAC samples
# =============================================================================

def measured_frequency(samples, reference):
    # complex demodulation, block means and a phase regression
    samples = np.asarray(samples, dtype=float)
    n = np.arange(len(samples))
    baseband = samples * np.exp(-2j * math.pi * reference * n / RATE)
    block = 160
    count = len(baseband) // block
    means = baseband[: count * block].reshape(count, block).mean(axis=1)
    phase = np.unwrap(np.angle(means))
    times = (np.arange(count) * block + (block - 1) / 2) / RATE
    slope = np.polyfit(times, phase, 1)[0]
    return reference + slope / (2 * math.pi)


def test_shift_frequency_2_and_12_hz():
    for setting in (32, 192):
        chip = AfcChip()
        chip.write(0x0D, setting)
        feed = tone(1000.0, 3200, 0.4)
        dac = [chip.frame([0] * 4, value)[4] for value in feed]
        programmed = setting * 8389 * RATE / 2**32
        shift = measured_frequency(dac[200:], 1000.0) - 1000.0
        print(f"shift SHIFT={setting} programmed {programmed:.4f} Hz measured {shift:+.4f} Hz")
        # the mixer moves the tone up by the programmed amount
        assert abs(shift - programmed) < 0.05
