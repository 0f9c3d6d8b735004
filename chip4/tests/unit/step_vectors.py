#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# step_vectors.py : model vectors for the step unit testbench
# -----------------------------------------------------------------------------
#
# Each frame is one hexadecimal record, least significant field first. The
# control field 0 runs the frame, 1 clears the unit before it, 2 clears the
# unit in the middle of its sweep (the frame is lost) and 3 ends the file.
# The step factors are those of the reference model, g(m, p) at m * 16 + p.

import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.afc_model import StepUnit, reciprocal, rsh, sat24  # noqa: E402

RUN = 0
CLEAR_BEFORE = 1
CLEAR_DURING = 2
END = 3

HISTORY = 2048
FULL_SCALE = 1 << 23


# =============================================================================
# Records
# =============================================================================

def pack(fields):
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


def record(control, clear_delta, delta, steps, errors, newest, held, factors):
    fields = [(control, 4), (clear_delta, 32), (delta, 32)]
    fields += [(value, 16) for value in steps]
    fields += [(value, 24) for value in errors]
    fields += [(newest, 24), (int(held), 1)]
    for microphone in range(4):
        for partition in range(16):
            value = 0
            if factors is not None and partition < factors.shape[1]:
                value = int(factors[microphone, partition])
            fields.append((value, 24))
    return pack(fields)


# =============================================================================
# Spot checks of the formulas
# =============================================================================

def reciprocal_by_definition(normalizer):
    exponent = 0
    while normalizer >> (exponent + 1):
        exponent += 1
    mantissa = (normalizer * (1 << 15)) >> exponent
    return min((1 << 31) // mantissa, 65535), exponent


def check_formulas(rng):
    for _ in range(2000):
        normalizer = rng.randrange(1, 1 << 40)
        if reciprocal(normalizer) != reciprocal_by_definition(normalizer):
            raise SystemExit(f"reciprocal differs at {normalizer}")
    for normalizer in (1, 2, 1 << 15, (1 << 15) + 1, (1 << 40) - 1):
        if reciprocal(normalizer) != reciprocal_by_definition(normalizer):
            raise SystemExit(f"reciprocal differs at {normalizer}")
    for _ in range(2000):
        step = rng.randrange(1 << 16)
        error = rng.randrange(-FULL_SCALE, FULL_SCALE)
        mantissa, exponent = reciprocal(rng.randrange(1, 1 << 40))
        value = sat24(rsh(step * error * mantissa, exponent + 5))
        real = step * error * mantissa / 2 ** (exponent + 5)
        if abs(value - max(min(real, FULL_SCALE - 1), -FULL_SCALE)) > 1:
            raise SystemExit("step factor formula differs")


# =============================================================================
# Stimulus
# =============================================================================

def amplitude(frame):
    # quiet start, loud burst after the first power set, then moderate
    if frame < 30:
        return 1 << 13
    if frame < 45:
        return FULL_SCALE
    return 1 << 20


def error_value(rng):
    draw = rng.random()
    if draw < 0.05:
        return FULL_SCALE - 1
    if draw < 0.10:
        return -FULL_SCALE
    if draw < 0.15:
        return 0
    return rng.randrange(-FULL_SCALE, FULL_SCALE) >> rng.randrange(0, 12)


def step_value(rng):
    draw = rng.random()
    if draw < 0.1:
        return 0xFFFF
    if draw < 0.15:
        return 0
    return rng.choice([0x0CCD, rng.randrange(1 << 16)])


def schedule(frames, lanes):
    # frame -> (control, delta at the clear)
    plan = {}
    plan[frames // 2] = (CLEAR_DURING, 0)
    plan[frames // 2 + 40] = (CLEAR_BEFORE, 0x0002_0000)
    if lanes == 2:
        plan[12] = (CLEAR_BEFORE, 0x0000_0100)
    return plan


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--frames", type=int, default=110)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    check_formulas(rng)

    partitions = 16 if arguments.lanes == 4 else 8
    unit = StepUnit(partitions)
    reset_delta = 0x0002_0000
    unit.clear(reset_delta)
    history = np.zeros(HISTORY, dtype=np.int64)
    delta = reset_delta
    sweep = 0
    plan = schedule(arguments.frames, arguments.lanes)
    quiet_start = None
    words = []
    held_frames = 0

    for frame in range(arguments.frames):
        control, clear_delta = plan.get(frame, (RUN, 0))

        # delta changes between frames, also right after a clear
        if rng.random() < 0.08 or frame == arguments.frames // 2 + 40:
            delta = rng.choice([0, 1, 0x0002_0000, rng.randrange(1 << 32)])

        steps = [step_value(rng) for _ in range(4)]
        errors = [error_value(rng) for _ in range(4)]
        if quiet_start is not None and frame - quiet_start < 36:
            newest = 0
        else:
            newest = rng.randrange(-amplitude(frame), amplitude(frame))

        if control in (CLEAR_BEFORE, CLEAR_DURING):
            unit.clear(clear_delta)
            history[:] = 0
            sweep = 0
            if clear_delta == 0:
                quiet_start = frame
                delta = 0

        if control == CLEAR_DURING:
            words.append(record(control, clear_delta, delta, steps, errors, newest, False, None))
            continue

        if quiet_start is not None and frame - quiet_start < 36:
            newest = 0

        unit.begin_sweep(sweep, delta)
        factors = unit.step_factors(errors, steps)
        held = unit.held
        held_frames += int(held)
        samples = np.concatenate(([newest], history))
        if sweep % 32 == 0:
            unit.power_sweep(samples[1:])
        unit.end_sweep(newest)
        history[1:] = history[:-1]
        history[0] = newest
        sweep += 1

        words.append(record(control, clear_delta, delta, steps, errors, newest, held, factors))

    words.append(record(END, 0, 0, [0] * 4, [0] * 4, 0, False, None))
    if held_frames == 0:
        raise SystemExit("no frame holds partition 0")

    with open(arguments.output, "w") as handle:
        for word in words:
            handle.write(f"{word:0450x}\n")
    print(f"{len(words) - 1} frames, {held_frames} with partition 0 held")


if __name__ == "__main__":
    main()
