#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sequencer_vectors.py : model events for the frame schedule testbench
# -----------------------------------------------------------------------------
#
# Each event is one hexadecimal record, least significant field first: the
# kind, the four microphone words, the feed word and the transmit group that
# the model hands over for it. The kinds are listed below.

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.afc_model import AfcChip  # noqa: E402

FRAME = 0              # a tick, processed
FRAME_OVERRUN = 1      # a tick, processed, and a second tick while busy
TDM_RESET = 2          # a tick while the TDM reset bit is set
FRAME_CLEAR = 3        # a tick, processed, then a core reset in mid-sweep
CLEAR_WITH_TICK = 4    # a core reset in the cycle of a tick
BYPASS_ON = 5
BYPASS_FRAME = 6       # a tick in bypass
BYPASS_OFF = 7
BYPASS_CLEAR = 8       # a core reset in the cycle of a tick, in bypass
END = 15

FULL_SCALE = 1 << 23


def pack(kind, words, group):
    fields = [(kind, 4)] + [(value, 24) for value in words] + [(value, 24) for value in group]
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


def plan():
    events = [FRAME] * 36
    events += [FRAME_OVERRUN, FRAME, TDM_RESET, FRAME, FRAME]
    events += [FRAME_CLEAR, FRAME, FRAME, FRAME]
    events += [CLEAR_WITH_TICK, FRAME, FRAME]
    events += [BYPASS_ON, BYPASS_FRAME, BYPASS_CLEAR, BYPASS_FRAME, BYPASS_OFF]
    events += [FRAME] * 5
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    chip = AfcChip(lanes=arguments.lanes)
    records = []
    echo = [0] * 4

    for kind in plan():
        feed = rng.randrange(-FULL_SCALE // 4, FULL_SCALE // 4)
        microphones = [
            max(min(echo[m] // (m + 2) + rng.randrange(-1 << 18, 1 << 18), FULL_SCALE - 1), -FULL_SCALE)
            for m in range(4)
        ]
        if rng.random() < 0.1:
            microphones[rng.randrange(4)] = rng.choice([FULL_SCALE - 1, -FULL_SCALE])
        words = microphones + [feed]
        group = (0, 0, 0, 0, 0)

        if kind in (FRAME, FRAME_OVERRUN, FRAME_CLEAR, BYPASS_FRAME):
            group = chip.frame(microphones, feed)
            echo = [group[4]] * 4
        if kind == FRAME_OVERRUN:
            chip.overrun()
        if kind in (FRAME_CLEAR, CLEAR_WITH_TICK, BYPASS_CLEAR):
            chip.core_reset()
        if kind == BYPASS_ON:
            chip.set_bypass(True)
        if kind == BYPASS_OFF:
            chip.set_bypass(False)

        records.append(pack(kind, words, group))

    records.append(pack(END, [0] * 5, [0] * 5))
    with open(arguments.output, "w") as handle:
        for word in records:
            handle.write(f"{word:064x}\n")
    print(f"{len(records) - 1} events, {chip.overruns} overrun")


if __name__ == "__main__":
    main()
