# -----------------------------------------------------------------------------
# test_power_timing.py : power sets, divider timing and delta reads
# -----------------------------------------------------------------------------

import numpy as np

from model.afc_model import AfcChip, reciprocal


def partition_powers(history):
    scaled = np.asarray(history, dtype=np.int64) >> 8
    return tuple(int(v) for v in (scaled * scaled).reshape(16, 128).sum(axis=1))


def normalizer_reciprocals(powers, delta):
    values = [2 * powers[0] + delta] + [powers[p] + powers[p - 1] + delta for p in range(1, 16)]
    return tuple(reciprocal(v or 1) for v in values)


def test_power_set_in_use_from_sweep_s_plus_2_to_s_plus_33():
    rng = np.random.default_rng(41)
    chip = AfcChip()
    computed = {}
    for t in range(100):
        if t % 32 == 0:
            computed[t] = partition_powers(chip.history)
        chip.frame([0] * 4, int(rng.integers(-(2**22), 2**22)))
        source = 32 * ((t - 2) // 32) if t >= 2 else None
        expected = computed[source] if source is not None else (0,) * 16
        assert chip.powers_in_use == expected, t
    assert computed[64] != computed[32] != (0,) * 16


def test_delta_is_read_by_the_divider_and_at_the_clear():
    rng = np.random.default_rng(42)
    chip = AfcChip()
    chip.write(0x0C, 0x800)
    assert chip.reciprocals_in_use == (reciprocal(0x20000),) * 16
    chip.write(0x01, 0x0D)
    assert chip.reciprocals_in_use == (reciprocal(0x800),) * 16

    computed = {}
    for t in range(70):
        if t == 40:
            chip.write(0x0C, 0x40000)
        if t % 32 == 0:
            computed[t] = partition_powers(chip.history)
        chip.frame([0] * 4, int(rng.integers(-(2**22), 2**22)))
        if 34 <= t < 66:
            assert chip.reciprocals_in_use == normalizer_reciprocals(computed[32], 0x800), t
        if t >= 66:
            assert chip.reciprocals_in_use == normalizer_reciprocals(computed[64], 0x40000), t


def test_zero_normalizer_is_taken_as_one():
    chip = AfcChip()
    chip.write(0x0C, 0)
    chip.write(0x01, 0x0D)
    assert chip.reciprocals_in_use == ((65535, 0),) * 16
    factors = chip.step_unit.step_factors([1, -1, 1000, 0], [100] * 4)
    assert factors[0, 5] == 204797 and factors[1, 5] == -204797
    assert factors[2, 5] == 2**23 - 1 and factors[3, 5] == 0
