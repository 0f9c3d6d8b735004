# -----------------------------------------------------------------------------
# test_convergence.py : lane convergence and noise onset after a pause
# -----------------------------------------------------------------------------

import copy

import numpy as np
import pytest

from model.afc_model import AfcChip
from room import Room, erle_db, white_feed


def converging_chip(lanes, step):
    chip = AfcChip(lanes=lanes)
    for m in range(4):
        chip.write(0x08 + m, step)
    return chip


# =============================================================================
# Convergence on a synthetic room
# =============================================================================

def test_four_lanes_converge_on_a_room():
    frames = 8000
    chip = converging_chip(4, 0x2000)
    room = Room(seed=7)
    microphones, errors = room.run(chip, white_feed(8, frames))
    erle = erle_db(microphones[-800:], errors[-800:])
    for lane, value in enumerate(erle):
        print(f"ERLE lane{lane} {value:.1f} dB after {frames} frames")
    assert min(erle) > 17.0
    assert chip.read(0x02) == 0


def test_two_lanes_converge_on_a_shorter_room():
    frames = 4000
    chip = converging_chip(2, 0x4000)
    room = Room(seed=9, length=900, decay=150.0)
    microphones, errors = room.run(chip, white_feed(10, frames))
    erle = erle_db(microphones[-800:], errors[-800:])
    for model, value in enumerate(erle):
        print(f"ERLE two-lane model{model} {value:.1f} dB after {frames} frames")
    assert min(erle) > 16.0


# =============================================================================
# Noise onset after a pause longer than the history
# =============================================================================

PAUSE_FRAMES = 2200
ONSET_FRAMES = 600


@pytest.fixture(scope="module")
def paused():
    chip = converging_chip(4, 0x2000)
    room = Room(seed=17)
    microphones, errors = room.run(chip, white_feed(18, 4000))
    before = min(erle_db(microphones[-500:], errors[-500:]))
    peak = int(np.max(np.abs(chip.coefficients)))
    room.run(chip, np.zeros(PAUSE_FRAMES, dtype=np.int64))
    assert not np.any(chip.history)
    return chip, room, before, peak


def check_onset(chip, room, before, peak, label):
    microphones, errors = room.run(chip, white_feed(19, ONSET_FRAMES))
    erle = min(erle_db(microphones[100:], errors[100:]))
    largest = int(np.max(np.abs(chip.coefficients)))
    print(f"onset {label}: ERLE {erle:.1f} dB (before pause {before:.1f} dB), "
          f"largest coefficient {largest / peak:.2f} of its value before the pause")
    assert largest < 1.5 * peak
    assert erle > before - 3.0


def test_noise_onset_after_pause_stays_converged(paused):
    chip, room, before, peak = paused
    chip = copy.deepcopy(chip)
    room = copy.deepcopy(room)
    check_onset(chip, room, before, peak, "as specified")


def normalizers_without_neighbour(powers, delta):
    return [value + delta or 1 for value in powers]


@pytest.mark.parametrize("variant", ["no hold", "no hold, Q(p) = P(p) + delta"])
def test_onset_check_fails_on_a_broken_normalizer(paused, variant):
    chip, room, before, peak = paused
    chip = copy.deepcopy(chip)
    room = copy.deepcopy(room)
    chip.step_unit.hold = lambda delta: False
    if "Q(p)" in variant:
        chip.step_unit.normalizers = normalizers_without_neighbour
    with pytest.raises(AssertionError):
        check_onset(chip, room, before, peak, variant)
