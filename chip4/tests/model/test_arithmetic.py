# -----------------------------------------------------------------------------
# test_arithmetic.py : rounding, saturation, reciprocal and ROM tables
# -----------------------------------------------------------------------------

import math
import random
from fractions import Fraction

import numpy as np

from model.afc_model import (
    HILBERT, SINE_TABLE, nco_cosine, nco_sine, reciprocal, rsh, sat, sat24, sat32,
    slot_sample, slot_word, StepUnit,
)


def exact_rsh(value, shift):
    return math.floor(Fraction(value, 2**shift) + Fraction(1, 2))


# =============================================================================
# rsh and sat
# =============================================================================

def test_rsh_ties_round_up():
    assert rsh(1, 1) == 1
    assert rsh(3, 1) == 2
    assert rsh(-1, 1) == 0
    assert rsh(-3, 1) == -1
    assert rsh(-5, 2) == -1
    assert rsh(-6, 2) == -1
    assert rsh(-7, 2) == -2
    assert rsh(2**16 - 1, 17) == 0
    assert rsh(2**16, 17) == 1
    assert rsh(-(2**16), 17) == 0
    assert rsh(-(2**16) - 1, 17) == -1


def test_rsh_matches_exact_definition():
    generator = random.Random(3)
    for _ in range(5000):
        shift = generator.randint(1, 45)
        value = generator.randint(-(2**55), 2**55)
        assert rsh(value, shift) == exact_rsh(value, shift)
        array = np.array([value], dtype=np.int64)
        rounded = (array + (np.int64(1) << np.int64(shift - 1))) >> np.int64(shift)
        assert int(rounded[0]) == exact_rsh(value, shift)


def test_saturation_limits():
    assert sat24(2**23) == 2**23 - 1
    assert sat24(2**23 - 1) == 2**23 - 1
    assert sat24(-(2**23)) == -(2**23)
    assert sat24(-(2**23) - 1) == -(2**23)
    assert sat32(2**40) == 2**31 - 1
    assert sat32(-(2**40)) == -(2**31)
    assert sat(2**17, 18) == 2**17 - 1
    assert sat(-(2**17) - 5, 18) == -(2**17)


def test_slot_words():
    assert slot_word(-1) == 0xFFFF_FF00
    assert slot_word(2**23 - 1) == 0x7FFF_FF00
    assert slot_word(-(2**23)) == 0x8000_0000
    for sample in (0, 1, -1, 12345, -(2**23), 2**23 - 1):
        assert slot_sample(slot_word(sample) | 0xA5) == sample


# =============================================================================
# Normalizer and step factor
# =============================================================================

def exact_reciprocal(q):
    n = q.bit_length() - 1
    assert 2**n <= q < 2 ** (n + 1)
    m = math.floor(Fraction(q) * Fraction(2) ** (15 - n))
    return min(2**31 // m, 65535), n, m


def test_reciprocal_definition_and_accuracy():
    generator = random.Random(4)
    values = [1, 2, 3, 2**15, 2**15 + 1, 2**16 - 1, 2**16, 2**39, 2**40 - 1]
    values += [generator.randint(1, 2**40 - 1) for _ in range(3000)]
    values += [generator.randint(1, 2**20) for _ in range(1000)]
    for q in values:
        mantissa, exponent = reciprocal(q)
        expected, n, m = exact_reciprocal(q)
        assert (mantissa, exponent) == (expected, n)
        assert 2**15 <= m < 2**16
        assert 2**15 <= mantissa <= 65535
        # real value 2^(n + 16) / q within the mantissa's resolution
        error = Fraction(mantissa * q, 2 ** (n + 16)) - 1
        assert abs(error) < Fraction(1, 2**14)


def test_step_factor_is_mu_error_over_normalizer():
    unit = StepUnit(16)
    generator = random.Random(5)
    for _ in range(200):
        powers = [generator.randint(2**20, 2**36) for _ in range(16)]
        delta = generator.randint(0, 2**20)
        unit.reciprocals_in_use = unit.reciprocals(powers, delta)
        unit.load_divisors()
        unit.held = False
        errors = [generator.randint(-(2**23), 2**23 - 1) for _ in range(4)]
        steps = [generator.randint(0, 2**16 - 1) for _ in range(4)]
        factors = unit.step_factors(errors, steps)
        for model in range(4):
            for p in range(16):
                q = 2 * powers[0] + delta if p == 0 else powers[p] + powers[p - 1] + delta
                real = Fraction(steps[model], 2**16) * Fraction(errors[model], 2**23) / Fraction(q, 2**30)
                value = Fraction(int(factors[model, p]), 2**20)
                if abs(real) < 7:
                    assert abs(value - real) <= abs(real) / 2**13 + Fraction(1, 2**20)


# =============================================================================
# ROM tables
# =============================================================================

def test_hilbert_table_matches_formula():
    for m, value in HILBERT.items():
        exact = 2**17 * 2 / (math.pi * m) * (0.54 + 0.46 * math.cos(math.pi * m / 32))
        assert value == round(exact)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6


def test_sine_table_and_quadrants():
    for j in range(256):
        exact = (2**17 - 1) * math.sin((2 * j + 1) * math.pi / 1024)
        assert SINE_TABLE[j] == round(exact)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        assert nco_sine(index) == round((2**17 - 1) * math.sin(angle))
        assert nco_cosine(index) == round((2**17 - 1) * math.cos(angle))
