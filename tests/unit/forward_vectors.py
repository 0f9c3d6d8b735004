#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# forward_vectors.py : model vectors for the forward-path unit testbenches
# -----------------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.afc_model import HowlDetector, NotchBank, Shifter  # noqa: E402

FULL_SCALE = 1 << 23

# Each frame is one hexadecimal record, least significant field first. Its
# control field runs the frame, clears the unit before it, clears the unit
# in the middle of it (the frame is lost) or ends the file.
RUN = 0
CLEAR_BEFORE = 1
CLEAR_DURING = 2
END = 3


# =============================================================================
# Records
# =============================================================================

def pack(fields):
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word, position


def write_records(path, records):
    width = max(bits for _, bits in records)
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word, _ in records:
            handle.write(f"{word:0{digits}x}\n")


def control_for(rng, frame, rate=0.02):
    if frame == 0:
        return RUN
    draw = rng.random()
    if draw < rate:
        return CLEAR_BEFORE
    if draw < 2 * rate:
        return CLEAR_DURING
    return RUN


# =============================================================================
# Signals
# =============================================================================

def clip24(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(value))))


def tone(frame, frequency, level, phase=0.0):
    return clip24(level * FULL_SCALE * math.sin(2 * math.pi * frequency * frame / 32000 + phase))


def noise(rng, level):
    return clip24(rng.gauss(0.0, level * FULL_SCALE))


def notch_coefficient(frequency):
    return int(round(-2 * math.cos(2 * math.pi * frequency / 32000) * 65536))


# =============================================================================
# Notch bank
# =============================================================================

# Segments: random settings and samples, notch tones, extreme settings with
# full-scale samples, odd multiples of 2^15 that meet rounding ties, and
# two tones through notches switched on and off.
NOTCH_SEGMENTS = (
    ("random", 150),
    ("tone", 150),
    ("extreme", 150),
    ("tie", 150),
    ("two_tones", 150),
)


def notch_bank_vectors(rng):
    bank = NotchBank()
    records = []
    enables = [1, 1, 1, 1]
    coefficients = [0, 0, 0, 0]
    radii = [0, 0, 0, 0]
    frequency = 1000.0
    schedule = [name for name, length in NOTCH_SEGMENTS for _ in range(length)]
    for frame, segment in enumerate(schedule):

        # settings, changed between frames
        if segment == "random" and frame % 16 == 0:
            enables = [rng.randint(0, 1) for _ in range(4)]
            coefficients = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(4)]
            radii = [rng.randint(0, 0xFFFF) for _ in range(4)]
        if segment == "tone" and frame % 40 == 0:
            enables = [1, 1, 1, 1]
            coefficients = [notch_coefficient(rng.uniform(100, 15000)) for _ in range(4)]
            radii = [rng.randint(0xF000, 0xFFFF) for _ in range(4)]
            frequency = rng.uniform(100, 15000)
        if segment == "extreme" and frame % 25 == 0:
            enables = [rng.randint(0, 1) for _ in range(4)]
            coefficients = [rng.choice([-(1 << 17), (1 << 17) - 1, rng.randint(-(1 << 17), (1 << 17) - 1)])
                            for _ in range(4)]
            radii = [rng.choice([0xFFFF, 0x8000, rng.randint(0, 0xFFFF)]) for _ in range(4)]
        if segment == "tie" and frame % 10 == 0:
            enables = [1, 1, 1, 1]
            coefficients = [(1 << 15) * rng.choice([-3, -1, 1, 3]) for _ in range(4)]
            radii = [rng.choice([0, 2 * rng.randint(0, 0x7FFF) + 1]) for _ in range(4)]
        if segment == "two_tones" and frame % 30 == 0:
            enables = [rng.randint(0, 1) for _ in range(4)]
            coefficients = [notch_coefficient(rng.uniform(50, 15950)) for _ in range(4)]
            radii = [rng.randint(0xE000, 0xFFFF) for _ in range(4)]
            frequency = rng.uniform(50, 15950)

        # input
        if segment == "random":
            feed = rng.randint(-FULL_SCALE, FULL_SCALE - 1)
        elif segment == "tone":
            feed = clip24(tone(frame, frequency, 0.7) + noise(rng, 0.05))
        elif segment == "extreme":
            feed = rng.choice([-FULL_SCALE, FULL_SCALE - 1])
        elif segment == "tie":
            feed = rng.randint(-(1 << 16), 1 << 16)
        else:
            feed = clip24(tone(frame, frequency, 0.3) + tone(frame, 2.7 * frequency, 0.3))

        control = control_for(rng, frame)
        if control != RUN:
            bank.clear()
        if control == CLEAR_DURING:
            expected = 0
        else:
            expected = bank.process(feed, [bool(e) for e in enables], coefficients, radii)

        fields = [(feed, 24), (sum(e << n for n, e in enumerate(enables)), 4)]
        fields += [(c, 18) for c in coefficients]
        fields += [(r, 16) for r in radii]
        fields += [(expected, 24), (control, 2)]
        records.append(pack(fields))
    records.append(pack([(0, 188), (END, 2)]))
    return records


# =============================================================================
# Shifter
# =============================================================================

# Segments: random samples, tones, full-scale samples and noisy tones, all
# with random settings and clears, then a long run at the largest shift with
# no clear, so the phase wraps and every sine entry is read.
SHIFTER_SEGMENTS = (
    ("random", 600),
    ("tone", 600),
    ("extreme", 600),
    ("noisy_tone", 1200),
    ("long", 3000),
)


def shifter_vectors(rng):
    shifter = Shifter()
    records = []
    enabled = 1
    setting = 0x50
    frequency = 440.0
    schedule = [name for name, length in SHIFTER_SEGMENTS for _ in range(length)]
    for frame, segment in enumerate(schedule):

        # settings
        if frame % 97 == 0:
            enabled = 0 if rng.random() < 0.25 else 1
            setting = rng.choice([0, 31, 32, 33, 0x50, 191, 192, 193, 255, rng.randint(0, 255)])
            frequency = rng.uniform(20, 15000)
        if segment == "long":
            setting = 192
            enabled = 1

        # input
        if segment == "random":
            sample = rng.randint(-FULL_SCALE, FULL_SCALE - 1)
        elif segment == "tone":
            sample = tone(frame, frequency, 0.9)
        elif segment == "extreme":
            sample = rng.choice([-FULL_SCALE, FULL_SCALE - 1])
        else:
            sample = clip24(tone(frame, frequency, 0.5) + noise(rng, 0.1))

        control = control_for(rng, frame, 0.0 if segment == "long" else 0.02)
        if control != RUN:
            shifter.clear()
        if control == CLEAR_DURING:
            expected = 0
        else:
            expected = shifter.process(sample, bool(enabled), setting)

        fields = [(sample, 24), (enabled, 1), (setting, 8), (expected, 24), (control, 2)]
        records.append(pack(fields))
    records.append(pack([(0, 57), (END, 2)]))
    return records


# =============================================================================
# Howling detector
# =============================================================================

# Segments: general tones, a steady input that drives the coefficient to its
# lower limit (stopping at -2^17 + 1, so the next step of 2 meets the limit
# exactly), an alternating one that drives it to the upper limit in steps of
# 128 (so it meets 2^17 exactly), full-scale samples, the alternating input
# again with steps that stop at a = 2^15, small samples with unit steps around
# that value, where a q1 meets rounding ties, tones with noise, loud tones
# that the coefficient follows from one to the next, and a steady input at
# the largest radius that takes q0 to both of its 34-bit limits. The
# steady, alternating, approach, loud and rail segments start from a clear.
DETECTOR_SEGMENTS = (
    ("tone", 800),
    ("steady", 600),
    ("alternating", 1100),
    ("full_scale", 600),
    ("approach", 256),
    ("small", 600),
    ("noisy_tone", 800),
    ("loud", 1000),
    ("rail", 1000),
)
STEERED = ("steady", "alternating", "approach", "small", "loud", "rail")
CLEARED = ("steady", "alternating", "approach", "loud", "rail")

# Loud tones, 250 frames each, in steps of 0xFF for their first 150 frames
# and 0x10 after that. Tuned to such a tone, q0 leaves the 24-bit range in
# most frames, so a clamp there would show.
LOUD_TONES  = ((7000, 0.9), (5000, 0.5), (3000, 1.0), (2000, 0.7))
LOUD_LENGTH = 250
LOUD_FAST   = 150
LOUD_FRAMES = 400

# The rail input changes sign once q0 has met its upper limit.
RAIL_FLIP  = 750
STATE_HIGH = (1 << 33) - 1


def detector_vectors(rng):
    detector = HowlDetector()
    records = []
    enabled = 1
    level_on = 0x20_0000
    level_off = 0x08_0000
    step = 0x10
    radius = 0xF852
    notch3_enable = 0
    notch3_coefficient = 0
    frequency = 1000.0
    loud = False
    wide = 0
    rails = {STATE_HIGH: 0, -STATE_HIGH - 1: 0}
    schedule = [name for name, length in DETECTOR_SEGMENTS for _ in range(length)]
    starts = {name: schedule.index(name) for name, _ in DETECTOR_SEGMENTS}
    for frame, segment in enumerate(schedule):
        first = frame == 0 or schedule[frame - 1] != segment
        steered = segment in STEERED

        # settings
        if frame % 50 == 0:
            enabled = 0 if rng.random() < 0.15 else 1
            level_on = rng.choice([0x20_0000, 0x10_0000, rng.randint(0, 0xFF_FFFF)])
            level_off = rng.choice([0x08_0000, level_on - 0x1000 if level_on > 0x1000 else 0,
                                    rng.randint(0, 0xFF_FFFF)])
            step = rng.choice([0x10, 0x80, 0xFF, rng.randint(0, 255)])
            radius = rng.choice([0xF852, 0xFFFF, rng.randint(0, 0xFFFF)])
            notch3_enable = rng.randint(0, 1)
            notch3_coefficient = rng.randint(-(1 << 17), (1 << 17) - 1)
            frequency = rng.uniform(30, 15000)
        if frame % 20 == 0:
            loud = rng.random() < 0.4
        if steered:
            enabled = 1
            level_on = 0xFF_FFFF
            step = {"steady": 0xFF, "alternating": 0x80, "approach": 0xFF, "small": 1, "loud": 0x10,
                    "rail": 0xFF}[segment]
            if segment == "steady":
                distance = detector.coefficient + (1 << 17) - 1
                step = min(0xFF, distance) if distance > 0 else 2
            if segment == "approach":
                step = min(0xFF, abs((1 << 15) - detector.coefficient))
            if segment == "loud" and (frame - starts["loud"]) % LOUD_LENGTH < LOUD_FAST:
                step = 0xFF
            radius = 0xFFFF if segment == "rail" else 0xF852
            loud = False

        # input
        if segment == "tone":
            sample = clip24(tone(frame, frequency, 0.5) + noise(rng, 0.02))
        elif segment == "steady":
            sample = clip24(0.6 * FULL_SCALE + noise(rng, 0.05))
        elif segment in ("alternating", "approach"):
            sample = clip24((1 if frame % 2 else -1) * 0.6 * FULL_SCALE + noise(rng, 0.05))
        elif segment == "full_scale":
            sample = rng.choice([-FULL_SCALE, FULL_SCALE - 1, rng.randint(-FULL_SCALE, FULL_SCALE - 1)])
        elif segment == "small":
            sample = rng.randint(-8, 8)
        elif segment == "loud":
            frequency, level = LOUD_TONES[(frame - starts["loud"]) // LOUD_LENGTH]
            sample = tone(frame, frequency, level)
        elif segment == "rail":
            sample = clip24((1 if frame - starts["rail"] < RAIL_FLIP else -1) * 0.6 * FULL_SCALE)
        else:
            sample = clip24(tone(frame, frequency, 0.8) + noise(rng, 0.1))
        level = 0.5 if loud else 0.01
        errors = [noise(rng, level) for _ in range(4)]
        if rng.random() < 0.01:
            errors[rng.randint(0, 3)] = -FULL_SCALE

        control = control_for(rng, frame, 0.0 if steered else 0.02)
        if first and segment in CLEARED:
            control = CLEAR_BEFORE
        if control != RUN:
            detector.clear()
        engage = release = False
        if control != CLEAR_DURING:
            engage, release = detector.update(sample, errors, bool(enabled), step, radius, level_on, level_off)
        if segment == "loud" and not -FULL_SCALE <= detector.q1 < FULL_SCALE:
            wide += 1
        if segment == "rail" and detector.q1 in rails:
            rails[detector.q1] += 1

        if enabled:
            effective_enable = int(detector.engaged)
            effective_coefficient = detector.frozen
        else:
            effective_enable = notch3_enable
            effective_coefficient = notch3_coefficient

        fields = [(sample, 24)] + [(e, 24) for e in errors]
        fields += [(enabled, 1), (level_on, 24), (level_off, 24), (step, 8), (radius, 16)]
        fields += [(notch3_enable, 1), (notch3_coefficient, 18), (control, 2)]
        fields += [(effective_enable, 1), (effective_coefficient, 18), (int(engage), 1), (int(release), 1)]
        fields += [(int(detector.engaged), 1), (detector.frozen, 18), (detector.coefficient, 18)]
        fields += [(detector.q1, 34), (detector.q2, 34)]
        records.append(pack(fields))
    records.append(pack([(0, 212), (END, 2)]))
    if wide < LOUD_FRAMES:
        raise RuntimeError(f"loud tones took q0 beyond 24 bits in {wide} frames only")
    if 0 in rails.values():
        raise RuntimeError(f"q0 at its 34-bit limits in {rails} frames")
    print(f"howl_detect: q0 beyond 24 bits in {wide} of {LOUD_LENGTH * len(LOUD_TONES)} loud frames, "
          f"at its upper and lower limits in {rails[STATE_HIGH]} and {rails[-STATE_HIGH - 1]}")
    return records


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the forward-path unit vectors.")
    parser.add_argument("--out", default=str(ROOT / "build" / "unit_fwd"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    write_records(out / "notch_bank.hex", notch_bank_vectors(rng))
    write_records(out / "shifter.hex", shifter_vectors(rng))
    write_records(out / "howl_detect.hex", detector_vectors(rng))


if __name__ == "__main__":
    main()
