#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : testbench vectors from the reference model
# -----------------------------------------------------------------------------

import argparse
import copy
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.afc_model import POWER_PERIOD, AfcChip, signed  # noqa: E402


# =============================================================================
# File formats shared with tb/afc_chip_tb.sv
# =============================================================================

BEFORE = -1                      # frame index of operations before the traffic

# frame check modes
EXACT        = 0
LENIENT      = 1
SKIP         = 2
LATENCY      = 4                 # output N carries d(N-1) and f(N-32) unchanged
PASSTHROUGH  = 8                 # output N carries d(N-1) and f(N-1) unchanged
SLOT_3_CUT   = 32                # slot 3 of tdm_mic_out, cut by a TDM reset, not compared
LENGTH_SHIFT = 16                # [23:16] length of a short frame in BCLK periods

IRQ_ANY = 2

# operation kinds
OP_WRITE      = 1
OP_READ       = 2
OP_RESET_LOW  = 3
OP_RESET_HIGH = 4
OP_BYPASS     = 5
OP_CLOCK      = 6
OP_FIGURE     = 7
OP_READ_RESET = 8
OP_TEST_MODE  = 9
OP_IRQ        = 10

# operation flags
EARLY_CS      = 1 << 0           # spi_cs_n rises 10 ns after the last rising edge
CHAIN         = 1 << 1           # starts after the previous operation, shortest gap
IRQ_COUNT     = 1 << 2           # irq check also counts the changes since the last one
NONZERO       = 1 << 3           # read value must not be 0
BEFORE_TICK   = 1 << 4           # must end before position 122 of its frame
ABORT_SHIFT   = 8                # [15:8] rising edges before spi_cs_n rises, 0 = all
BITS_SHIFT    = 16               # [23:16] transfer length, 0 = standard
RELEASE_SHIFT = 24               # [31:24] rst_n rises after this falling edge, 0 = none

# frame file formats, in words a frame
FULL_WORDS    = 12
COMPACT_WORDS = 2                # feed and expected DAC sample only

# schedule inside a frame, in BCLK periods
TICK_POSITION   = 127
IRQ_POSITION    = 124
WINDOW_POSITION = 80
WINDOW_END      = 118
WRITE_LENGTH    = 35
READ_LENGTH     = 42
WRITE_BITS      = 40
READ_BITS       = 48
SCLK_NS         = 100
BCLK_NS         = 122
CHAIN_GAP       = 2

FULL_MASK = 0xFFFF_FFFF

# register addresses
ID, CTRL, STATUS, IRQ_EN, OVERRUNS, FRAME_LAST, FRAME_MAX, HOWL_STATE = range(8)
MU0, MU1, MU2, MU3 = 0x08, 0x09, 0x0A, 0x0B
DELTA, SHIFT, HOWL_ON, HOWL_OFF, HOWL_STEP, ANF_RHO, ANF_COEF = range(0x0C, 0x13)
NOTCH_C   = [0x14, 0x16, 0x18, 0x1A]
NOTCH_RHO = [0x15, 0x17, 0x19, 0x1B]

WRITABLE = [CTRL, IRQ_EN, MU0, MU1, MU2, MU3, DELTA, SHIFT, HOWL_ON, HOWL_OFF,
            HOWL_STEP, ANF_RHO] + [a for pair in zip(NOTCH_C, NOTCH_RHO) for a in pair]
READ_ONLY = [ID, FRAME_LAST, HOWL_STATE, ANF_COEF]
CLEARING  = [STATUS, OVERRUNS, FRAME_MAX]
KNOWN     = sorted(WRITABLE + READ_ONLY + CLEARING)
UNUSED    = [a for a in range(128) if a not in KNOWN]

# CTRL fields
CORE_RST = 1 << 0
TDM_RST  = 1 << 1
HOWL_EN  = 1 << 2
SHIFT_EN = 1 << 3
IRQ_POL  = 1 << 8

# STATUS and IRQ_EN fields
STATUS_ENGAGE    = 1 << 0
STATUS_RELEASE   = 1 << 1
STATUS_OVERRUN   = 1 << 2
STATUS_SATURATED = 1 << 3
STATUS_ALL       = 0xF

# Busy cycles of every frame at two lanes, power sweeps included, as
# measured on the RTL. The model does not count cycles.
BUSY_CYCLES = 2170


def notch_enable(mask):
    return (mask & 0xF) << 4


def notch_coefficient(frequency, rate=32000):
    # c = -2 cos(w0) in Q2.16
    return int(round(-2 * math.cos(2 * math.pi * frequency / rate) * 65536)) & 0x3_FFFF


# =============================================================================
# Signals
# =============================================================================

SAMPLE_MAXIMUM = (1 << 23) - 1
SAMPLE_MINIMUM = -(1 << 23)


def clip(value):
    return int(min(max(int(round(value)), SAMPLE_MINIMUM), SAMPLE_MAXIMUM))


def tone(index, frequency, amplitude, phase=0.0, rate=32000):
    return amplitude * (1 << 23) * math.sin(2 * math.pi * frequency * index / rate + phase)


class Signals:

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)

    def full_scale(self):
        return int(self.random.integers(SAMPLE_MINIMUM, SAMPLE_MAXIMUM + 1))

    def noise(self, amplitude):
        return amplitude * (1 << 23) * float(self.random.normal())

    def extreme(self):
        return int(self.random.choice([SAMPLE_MINIMUM, SAMPLE_MAXIMUM, -1, 0, 1]))

    def mixed_microphones(self, index):
        # full-scale, extreme and quiet frames in turn
        kind = index % 4
        if kind == 0:
            return [self.full_scale() for _ in range(4)]
        if kind == 1:
            return [self.extreme() for _ in range(4)]
        return [clip(self.noise(0.05) + tone(index, 500 + 300 * m, 0.3)) for m in range(4)]


# =============================================================================
# Scenario
# =============================================================================

class Scenario:

    def __init__(self, name, lanes, seed, compact=False):
        self.name = name
        self.compact = compact
        self.lanes = lanes
        self.chip = AfcChip(lanes)
        self.signals = Signals(seed)
        self.frames = []
        self.operations = []
        self.frame_operations = []
        self.frame_irq = None
        self.frame_open = False
        self.played = []
        self.irq_checked = None

    # -------------------------------------------------------------------------
    # Operations
    # -------------------------------------------------------------------------
    # An operation applies to the model when it is added. Operations of a
    # frame without a position share the register window before its tick.

    def add(self, frame, position, kind, flags=0, address=0, data=0, expected=0, mask=0):
        record = dict(frame=frame, position=position, kind=kind, flags=flags,
                      address=address, data=data & FULL_MASK, expected=expected & FULL_MASK,
                      mask=mask & FULL_MASK)
        if frame == BEFORE:
            self.operations.append(record)
        else:
            # irq is checked at position 124, before a pinned operation after it
            if self.frame_irq is None and position is not None and position >= IRQ_POSITION:
                self.frame_irq = int(self.chip.irq)
            self.frame_operations.append(record)
        return record

    def current(self):
        return len(self.frames) - 1 if self.frame_open else BEFORE

    def write(self, address, value, flags=0, abort=0, bits=0, free=False):
        # a free write has a delay of 1 ps, so it times its own edges and
        # starts exactly at the shortest gap
        kind_flags = flags | (abort << ABORT_SHIFT) | (bits << BITS_SHIFT)
        self.add(self.current(), None, OP_WRITE, kind_flags, address, value, mask=int(free))
        complete = abort == 0 or abort >= 40
        if complete:
            self.chip.write(address, value)

    def read(self, address, flags=0, mask=FULL_MASK, abort=0, bits=0, position=None,
             value=None):
        # value stands in for a register that the model does not keep
        expected = self.chip.read(address) if value is None else value
        if abort:
            mask = 0
        self.add(self.current(), position, OP_READ,
                 flags | (abort << ABORT_SHIFT) | (bits << BITS_SHIFT),
                 address, 0, expected, mask)
        return expected

    def read_all(self, flags=0, counters=False):
        # frame counters read 0 in the model, so only a run without traffic compares them
        for address in KNOWN:
            mask = FULL_MASK if counters or address not in (FRAME_LAST, FRAME_MAX) else 0
            self.read(address, flags, mask)

    def figure(self):
        self.add(self.current(), None, OP_FIGURE, 0, FRAME_MAX)

    def chip_reset(self, low_position, high_position, test_mode=None):
        # test_mode, if given, is a span of positions inside the reset
        self.add(self.current(), low_position, OP_RESET_LOW)
        self.chip = AfcChip(self.lanes)
        if test_mode is not None:
            self.set_test_mode(True, test_mode[0])
            self.set_test_mode(False, test_mode[1])
        self.add(self.current(), high_position, OP_RESET_HIGH)

    def write_across_reset(self, address, value, low_position, release_edge):
        # rst_n is low when the write starts and rises during it
        self.add(self.current(), low_position, OP_RESET_LOW)
        self.chip = AfcChip(self.lanes)
        self.add(self.current(), None, OP_WRITE, release_edge << RELEASE_SHIFT, address, value)

    def read_across_reset(self, address):
        # the read's shifter must stay held until spi_cs_n rises
        self.add(self.current(), None, OP_READ_RESET, 56 << BITS_SHIFT, address)
        self.chip = AfcChip(self.lanes)

    def set_bypass(self, level, position):
        self.add(self.current(), position, OP_BYPASS, 0, 0, int(level))
        self.chip.set_bypass(level)

    def set_clock(self, period_ps, position):
        # 0 returns to the period given on the command line
        self.add(self.current(), position, OP_CLOCK, 0, 0, period_ps)

    def set_test_mode(self, level, position):
        self.add(self.current(), position, OP_TEST_MODE, 0, 0, int(level))

    def check_irq(self, position, pulses=None):
        # The pin against the model. With pulses, its changes since the last
        # check are counted too: one for a new level and two for each pulse.
        level = int(self.chip.irq)
        flags = changes = 0
        if pulses is not None:
            flags = IRQ_COUNT
            changes = int(level != self.irq_checked) + 2 * pulses
        self.irq_checked = level
        self.add(self.current(), position, OP_IRQ, flags, 0, level, changes)

    def place_after_tick(self, kind, time_ns, address=0, data=0):
        # An operation that starts time_ns after the rising BCLK edge of the
        # tick, as a position and a delay in ps. The model is not changed.
        position = TICK_POSITION + math.floor(time_ns / BCLK_NS)
        delay = round((time_ns - (position - TICK_POSITION) * BCLK_NS) * 1000)
        self.add(self.current(), position, kind, 0, address, data, mask=max(delay, 1))

    # -------------------------------------------------------------------------
    # Frames
    # -------------------------------------------------------------------------

    def open(self, microphones, feed, mode=EXACT, silent=False, length=256):
        # a TDM interface in reset or without a frame pulse sends zeros
        group = [0] * 5 if silent else list(self.chip.last_group)
        if length != 256:
            mode |= length << LENGTH_SHIFT
        self.frames.append(dict(microphones=[clip(v) for v in microphones], feed=clip(feed),
                                expected=group, mode=mode, irq=None))
        self.played.append(group[4])
        self.frame_open = True
        self.frame_operations = []
        self.frame_irq = None

    def close(self, tick="taken", irq=None):
        frame = self.frames[-1]
        self.schedule()
        if irq is not None:
            frame["irq"] = irq
        elif self.frame_irq is not None:
            frame["irq"] = self.frame_irq
        else:
            frame["irq"] = int(self.chip.irq)
        self.operations.extend(self.frame_operations)
        self.frame_open = False

        if tick == "taken":
            self.chip.frame(frame["microphones"], frame["feed"])
        elif tick == "overrun":
            self.chip.overrun()
        elif tick not in ("ignored", "none"):
            raise ValueError(tick)

    def schedule(self):
        # SPI operations ahead of the first pinned one share the window
        # before the tick, and their writes must land before position 118.
        # Later ones follow the pinned operation at the shortest gap.
        window = []
        for record in self.frame_operations:
            if record["position"] is not None:
                break
            window.append(record)
        changing = [i for i, r in enumerate(window) if self.changes_state(r)]
        if changing:
            length = sum(self.length(r) for r in window[: changing[-1] + 1])
            start = min(WINDOW_POSITION, WINDOW_END - length)
            if start < 40:
                raise ValueError(f"{self.name}: frame {len(self.frames) - 1} window overfull")
        else:
            start = WINDOW_POSITION
        for i, record in enumerate(window):
            if i == 0:
                record["position"] = start
            else:
                record["flags"] |= CHAIN
                record["position"] = 0
            if self.changes_state(record):
                record["flags"] |= BEFORE_TICK

        end = start + sum(self.length(r) for r in window) if window else 0
        for record in self.frame_operations[len(window):]:
            if record["position"] is None:
                record["flags"] |= CHAIN
                record["position"] = 0
            elif record["position"] < end:
                raise ValueError(f"{self.name}: frame {len(self.frames) - 1} pinned operation "
                                 f"at {record['position']} falls inside the window")

    @staticmethod
    def changes_state(record):
        aborted = (record["flags"] >> ABORT_SHIFT) & 0xFF
        released = (record["flags"] >> RELEASE_SHIFT) & 0xFF
        return record["kind"] == OP_WRITE and (aborted == 0 or aborted >= 40) and not released

    @staticmethod
    def length(record):
        if record["kind"] == OP_WRITE:
            base, standard = WRITE_LENGTH, WRITE_BITS
        else:
            base, standard = READ_LENGTH, READ_BITS
        bits = (record["flags"] >> BITS_SHIFT) & 0xFF
        extra = max(bits - standard, 0)
        return base + math.ceil(extra * SCLK_NS / BCLK_NS) + CHAIN_GAP

    def frame(self, microphones, feed, tick="taken", mode=EXACT, silent=False):
        self.open(microphones, feed, mode, silent)
        self.close(tick)

    def finish(self):
        # one more frame shows the group of the last tick
        self.frame([0, 0, 0, 0], 0)

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.save_frames(folder / "frames.hex")
        self.save_operations(folder / "operations.hex")

    def save_frames(self, path):
        if self.compact:
            self.save_compact_frames(path)
            return
        lines = [
            "// generated by tests/gen_cases.py from the reference model, do not edit",
            "// frame count, words a frame, then per frame:",
            "// d0 d1 d2 d3 f, expected e0 e1 e2 e3 x, mode, irq",
            f"{len(self.frames):08x} {FULL_WORDS:08x}",
        ]
        for frame in self.frames:
            inputs = [v & 0xFF_FFFF for v in frame["microphones"] + [frame["feed"]]]
            outputs = [v & 0xFF_FFFF for v in frame["expected"]]
            words = inputs + outputs + [frame["mode"], frame["irq"]]
            lines.append(" ".join(f"{w:08x}" for w in words))
        path.write_text("\n".join(lines) + "\n")

    def save_compact_frames(self, path):
        # the testbench takes microphones, errors, mode and irq as 0, so the
        # model must give exactly that in every frame
        for index, frame in enumerate(self.frames):
            if (any(frame["microphones"]) or any(frame["expected"][:4])
                    or frame["mode"] != EXACT or frame["irq"] != 0):
                raise ValueError(f"{self.name}: frame {index} does not fit the compact format")
        lines = [
            "// generated by tests/gen_cases.py from the reference model, do not edit",
            "// frame count, words a frame, then per frame: f, expected x",
            f"{len(self.frames):08x} {COMPACT_WORDS:08x}",
        ]
        for frame in self.frames:
            lines.append(f"{frame['feed'] & 0xFF_FFFF:06x} {frame['expected'][4] & 0xFF_FFFF:06x}")
        path.write_text("\n".join(lines) + "\n")

    def save_operations(self, path):
        lines = [
            "// generated by tests/gen_cases.py from the reference model, do not edit",
            "// operation count, then per operation:",
            "// frame position kind flags address data expected mask",
            f"{len(self.operations):08x}",
        ]
        for record in self.operations:
            words = [record["frame"] & FULL_MASK, record["position"] or 0, record["kind"],
                     record["flags"], record["address"], record["data"], record["expected"],
                     record["mask"]]
            lines.append(" ".join(f"{w:08x}" for w in words))
        path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Common pieces
# =============================================================================

def traffic(scenario, count, feed_amplitude=0.25):
    # tone-like feed and full-scale or quiet microphones
    for _ in range(count):
        index = len(scenario.frames)
        feed = tone(index, 700, feed_amplitude) + scenario.signals.noise(0.02)
        scenario.frame(scenario.signals.mixed_microphones(index), feed)


# delay in frames and gain from the DAC to each microphone
ECHO_PATHS = [
    [(3, 0.5), (7, -0.25), (19, 0.125)],
    [(4, 0.375), (11, 0.25)],
    [(2, -0.5), (5, 0.25), (31, 0.0625)],
    [(6, 0.25), (9, 0.25), (40, -0.125)],
]


def echo(scenario, paths, talker=0.02):
    # microphones hear the DAC through short paths, plus a talker
    index = len(scenario.frames)
    played = scenario.played
    result = []
    for path in paths:
        total = scenario.signals.noise(talker)
        for delay, gain in path:
            if index - delay >= 0 and index - delay < len(played):
                total += gain * played[index - delay]
        result.append(clip(total))
    return result


def settings(scenario, shift=0x70, polarity=0):
    # a large delta keeps partition 0 from being held in a short run
    scenario.write(DELTA, FULL_MASK)
    scenario.write(MU0, 0x2000)
    scenario.write(MU1, 0x1800)
    scenario.write(MU2, 0x3000)
    scenario.write(MU3, 0x0800)
    scenario.write(SHIFT, shift)
    scenario.write(NOTCH_C[0], notch_coefficient(2500))
    scenario.write(NOTCH_RHO[0], 0xF000)
    scenario.write(CTRL, HOWL_EN | SHIFT_EN | notch_enable(0b0001) | polarity)


# =============================================================================
# Runs
# =============================================================================

def workload(lanes):
    scenario = Scenario("workload", lanes, 101)

    # latency phase: no adaptation, notches or shift, so e = d and x = f delayed
    scenario.read(ID)
    scenario.write(DELTA, FULL_MASK)
    scenario.write(CTRL, 0)
    for lane in range(4):
        scenario.write(MU0 + lane, 0)
    scenario.read(CTRL)
    latency_frames = 40
    for index in range(latency_frames + 1):
        microphones = scenario.signals.mixed_microphones(index)
        feed = tone(index, 1100, 0.5) + scenario.signals.noise(0.1)
        mode = EXACT | (LATENCY if index >= 1 else 0)
        scenario.open(microphones, feed, mode)
        if index == latency_frames:
            scenario.write(MU0, 0x2000)
        scenario.close()

    # canceller phase with echo paths and non-default settings
    writes = [
        (MU1, 0x1000), (MU2, 0x4000), (MU3, 0x0C00),
        (SHIFT, 0x00A0), (NOTCH_C[0], notch_coefficient(3000)), (NOTCH_RHO[0], 0xF400),
        (NOTCH_C[1], notch_coefficient(5200)), (NOTCH_RHO[1], 0xE800),
        (NOTCH_C[2], notch_coefficient(7000)), (NOTCH_RHO[2], 0xF800),
        (HOWL_STEP, 0x40), (ANF_RHO, 0xF000),
        (CTRL, HOWL_EN | SHIFT_EN | notch_enable(0b0111)),
    ]
    checks = [ANF_COEF, HOWL_STATE, STATUS, OVERRUNS, CTRL, MU2]
    total = 72
    while len(scenario.frames) < total:
        index = len(scenario.frames)
        feed = (tone(index, 440, 0.2) + tone(index, 2700, 0.1, 0.5)
                + scenario.signals.noise(0.03))
        if index % 9 == 0:
            microphones = [scenario.signals.full_scale() for _ in range(4)]
        else:
            microphones = echo(scenario, ECHO_PATHS)
        scenario.open(microphones, feed)
        step = index - latency_frames - 1
        if 0 <= step < len(writes):
            scenario.write(*writes[step])
        elif index == 62:
            # partition 0 is held from here to the next power set
            scenario.write(DELTA, 0x0800_0000)
        elif index == total - 3:
            scenario.figure()
        elif index == total - 2:
            scenario.read(FRAME_LAST, value=BUSY_CYCLES)
            scenario.read(FRAME_MAX, value=BUSY_CYCLES)
        else:
            scenario.read(checks[index % len(checks)])
        scenario.close()
    scenario.finish()
    return scenario


def registers(lanes):
    scenario = Scenario("registers", lanes, 202)
    signals = scenario.signals

    # first transfers after the reset at start, then reset values back to back
    scenario.write(MU0, 0x0000_5A5A, CHAIN)
    scenario.read(MU0, CHAIN)
    scenario.read_all(CHAIN, counters=True)

    # every writable register, spi_cs_n raised right after the last bit,
    # and a full read-back after each write
    for pattern in ("ones", "random"):
        for address in WRITABLE:
            if pattern == "ones":
                value = FULL_MASK
            else:
                value = int(signals.random.integers(0, 1 << 32))
            if address == CTRL:
                # keep the TDM interface out of reset and leave CORE_RST for later
                value &= ~(CORE_RST | TDM_RST)
            scenario.write(address, value, EARLY_CS | CHAIN)
            if pattern == "ones":
                scenario.read(address, EARLY_CS | CHAIN)
                for neighbour in (address - 1, address + 1):
                    scenario.read(neighbour, EARLY_CS | CHAIN,
                                  0 if neighbour in (FRAME_LAST, FRAME_MAX) else FULL_MASK)
            else:
                scenario.read_all(EARLY_CS | CHAIN, counters=True)

    # CORE_RST reads 0 and leaves registers; TDM_RST and IRQ_POL read back
    scenario.write(CTRL, 0x1FF, EARLY_CS | CHAIN)
    scenario.read(CTRL, CHAIN)
    scenario.write(CTRL, 0x0C, CHAIN)
    scenario.read_all(CHAIN, counters=True)

    # read-only, write-to-clear and write-one-to-clear registers
    for address in READ_ONLY + CLEARING:
        scenario.write(address, FULL_MASK, EARLY_CS | CHAIN)
        scenario.read(address, CHAIN, 0 if address in (FRAME_LAST, FRAME_MAX) else FULL_MASK)

    # unused addresses read 0 and take no writes
    for address in UNUSED:
        scenario.write(address, FULL_MASK, EARLY_CS | CHAIN)
        scenario.read(address, EARLY_CS | CHAIN)
    scenario.read_all(CHAIN, counters=True)

    # back to back, shortest spi_cs_n high time
    for lane in range(4):
        scenario.write(MU0 + lane, 0x1111 * (lane + 1), CHAIN)
    for lane in range(4):
        scenario.read(MU0 + lane, CHAIN)

    # a transfer that starts with rst_n low is ignored, and the write in the
    # first transfer after rst_n rises is taken
    scenario.add(BEFORE, 0, OP_RESET_LOW)
    scenario.chip = AfcChip(lanes)
    scenario.add(BEFORE, 0, OP_WRITE, CHAIN, MU1, 0x7777)
    scenario.add(BEFORE, 0, OP_RESET_HIGH)
    scenario.write(MU2, 0x2468, CHAIN)
    scenario.read(MU1, CHAIN)
    scenario.read_all(CHAIN, counters=True)

    # A core clock of 250 ns, far below its rating, answers a read after
    # the turnaround bits. Its data is not specified, but the late reply
    # must not disturb the next read.
    scenario.add(BEFORE, 0, OP_CLOCK, 0, 0, 250_000)
    scenario.read(MU2, CHAIN, 0)
    scenario.add(BEFORE, 0, OP_CLOCK, 0, 0, 0)
    scenario.read(MU2, CHAIN)
    scenario.read(MU1, CHAIN)
    return scenario


# rst_n rises just after the rising BCLK edge of its position. The frame
# reset chain releases at the second rising edge after that, so the third is
# the first at which the TDM interface samples a frame pulse.
RESET_PULSE_EDGES = 3

READS_PER_FRAME = 5


def reset_chip(lanes):
    scenario = Scenario("reset_chip", lanes, 303)
    settings(scenario, polarity=IRQ_POL)
    traffic(scenario, 8)

    # Reset in the middle of the sweep. test_mode rises and falls inside the
    # reset, which holds every output low in either mode. The frame is cut
    # short, so that the next frame pulse comes at the first edge that the
    # TDM interface samples, and the first transfer starts 100 ns after
    # rst_n rises.
    release = 216
    scenario.open(scenario.signals.mixed_microphones(8), 0, SKIP,
                  length=release + RESET_PULSE_EDGES)
    scenario.chip_reset(200, release, test_mode=(204, 212))
    scenario.write(MU1, 0x3000, free=True)
    scenario.read(MU0)
    scenario.read(CTRL)
    scenario.close("none")

    # the first frame seen goes out as zeros and is processed from the
    # cleared state, and every register reads its reset value
    traffic(scenario, 1)
    remaining = [address for address in KNOWN if address not in (MU0, CTRL)]
    while remaining:
        index = len(scenario.frames)
        feed = tone(index, 700, 0.25) + scenario.signals.noise(0.02)
        scenario.open(scenario.signals.mixed_microphones(index), feed)
        for address in remaining[:READS_PER_FRAME]:
            mask = 0 if address in (FRAME_LAST, FRAME_MAX) else FULL_MASK
            scenario.read(address, mask=mask)
        remaining = remaining[READS_PER_FRAME:]
        scenario.close()
    traffic(scenario, 2)
    scenario.finish()
    return scenario


def reset_core(lanes):
    scenario = Scenario("reset_core", lanes, 404)

    # a shift above 12 Hz is used as 12 Hz
    settings(scenario, 0xF0)
    for lane, step in enumerate((0x8000, 0x6000, 0x4000, 0x2000)):
        scenario.write(MU0 + lane, step)

    # the detector engages after its coefficient has moved, and stays
    scenario.write(HOWL_ON, 0x7_F000)
    scenario.write(HOWL_OFF, 0x1000)

    # the feed reaches the DAC only after the Hilbert delay, so the history,
    # the coefficients and the delay line hold real signal after 40 frames
    for index in range(40):
        feed = tone(index, 600, 0.3) + scenario.signals.noise(0.05)
        scenario.open(echo(scenario, ECHO_PATHS), feed)
        if index == 39:
            coefficient = scenario.read(ANF_COEF)
            state = scenario.read(HOWL_STATE)
            if coefficient == 0 or state & 0x3_FFFF == 0 or not state >> 31:
                raise RuntimeError("reset_core: the detector holds no state before the clear")
        scenario.close()

    # the clear starts before the tick, which is then ignored, and clears
    # the detector but no register. IRQ_POL, written with CORE_RST, holds
    # irq high from here to the handover sweep.
    scenario.open(echo(scenario, ECHO_PATHS), 0)
    scenario.write(CTRL, CORE_RST | HOWL_EN | SHIFT_EN | notch_enable(0b0001) | IRQ_POL)
    scenario.read(ANF_COEF)
    scenario.read(HOWL_STATE)
    scenario.read(MU0)
    scenario.close("ignored")

    # first frame after the clear, with a write before its tick
    scenario.open(scenario.signals.mixed_microphones(9), tone(41, 600, 0.3))
    scenario.write(MU2, 0x5000)
    scenario.close()

    # the detector engages again, with the coefficient of the clear
    scenario.open(echo(scenario, ECHO_PATHS), tone(42, 600, 0.3))
    scenario.read(HOWL_STATE)
    scenario.read(STATUS)
    scenario.close()
    scenario.open(echo(scenario, ECHO_PATHS), tone(43, 600, 0.3))
    scenario.read(CTRL)
    scenario.read(OVERRUNS)
    scenario.close()
    for index in range(44, 50):
        scenario.frame(echo(scenario, ECHO_PATHS), tone(index, 600, 0.3))

    # core datapath resets and bypass edges across the transmit handover,
    # then in the middle of a sweep, at the end of the clear and during it
    handover_sweep(scenario)
    clear_in_sweep(scenario)
    clear_end(scenario)
    clear_restart(scenario)
    scenario.finish()
    return scenario


# A release of CTRL.TDM_RST timed from the rising BCLK edge of its
# position. The bit falls about 40 ns after the 40th rising edge of
# spi_sclk, mid-way between two BCLK edges. The synchronizer and the frame
# reset chain then take four rising edges, so the fifth after the fall is
# the first at which the frame counter samples a frame pulse.
RELEASE_POSITION = 60
RELEASE_DELAY_NS = 106
CTRL_WRITE_NS    = 40
RELEASE_EDGES    = 5


def tdm_reset_cycle(scenario, held, first_edge=False):
    # Reset over one or more frames, then release. The reset cuts slot 3
    # of the frame in which it is set, and every other slot of that frame
    # is compared. The first frame seen again goes out as zeros, and its
    # tick is taken. With first_edge the frame of the release is cut short,
    # so that the next frame pulse comes at the first edge that the frame
    # counter samples.
    signals = scenario.signals
    scenario.open(signals.mixed_microphones(0), 0, SLOT_3_CUT)
    scenario.write(CTRL, 0x0C | TDM_RST)
    scenario.close("none")
    for _ in range(held):
        scenario.frame(signals.mixed_microphones(1), 0, "none", silent=True)
    if first_edge:
        fall_ns = RELEASE_POSITION * BCLK_NS + RELEASE_DELAY_NS + WRITE_EDGE_NS + CTRL_WRITE_NS
        length = math.floor(fall_ns / BCLK_NS) + RELEASE_EDGES
        scenario.open(signals.mixed_microphones(2), 0, silent=True, length=length)
        scenario.add(scenario.current(), RELEASE_POSITION, OP_WRITE, 0, CTRL, 0x0C,
                     mask=RELEASE_DELAY_NS * 1000)
        scenario.chip.write(CTRL, 0x0C)
    else:
        scenario.open(signals.mixed_microphones(2), 0, silent=True)
        scenario.write(CTRL, 0x0C)
    scenario.close("none")
    scenario.open(signals.mixed_microphones(3), 1000, silent=True)
    scenario.read(OVERRUNS)
    scenario.close()


# Transmit handover, in core cycles after the synchronized tick. A group is
# handed over a cycle after it is asked for. A pin taken through a two-flop
# synchronizer asks as many cycles after its edge as the tick is taken after
# the rising BCLK edge of position 127. A write of CTRL asks two cycles later
# than a pin would. That figure and the bypass handover were measured once
# on the RTL, and an error in them moves the ends of the window, not its
# steps.
CORE_NS         = 9.708
FRAME_HANDOVER  = 77             # frame group
PASS_HANDOVER   = 2              # received words in bypass
WRITE_CYCLES    = 2
WRITE_EDGE_NS   = 3950           # spi_cs_n falling to the 40th rising sclk edge

# Offsets from the handover, in core cycles, are swept from the latest down.
# Attempts of one kind are 7 frames apart, over which the tick's phase
# against the core clock moves by -0.0165 cycles. With steps of 0.98 cycles
# the offset that the core sees therefore falls by 0 or 1 cycle, and no
# cycle of the window is missed. The last cycle covers the one lost to the
# phase.
HANDOVER_LATEST   = 40.0
HANDOVER_EARLIEST = -21.0
HANDOVER_STEP     = 0.98


def handover_sweep(scenario):
    signals = scenario.signals
    control = SHIFT_EN | notch_enable(0b0001)

    def next_frame(mode=EXACT):
        index = len(scenario.frames)
        feed = tone(index, 700, 0.25) + signals.noise(0.02)
        scenario.open(signals.mixed_microphones(index), feed, mode)

    # detector off, so that only the resets and the strap change the state
    next_frame()
    scenario.write(CTRL, control)
    scenario.close()
    for _ in range(2):
        next_frame()
        scenario.close()

    # Each change follows a frame whose group is not all zero, so a lost
    # zero group shows as a repeat of it. The model takes each frame before
    # the change, which also holds for a fall before the tick, because both
    # orders leave the same state.
    offset = HANDOVER_LATEST
    while offset >= HANDOVER_EARLIEST:
        frame_time = (FRAME_HANDOVER - 1 + offset) * CORE_NS
        pass_time = (PASS_HANDOVER - 1 + offset) * CORE_NS

        # core datapath reset, then sweep 0
        next_frame()
        write_time = frame_time - WRITE_CYCLES * CORE_NS - WRITE_EDGE_NS
        scenario.place_after_tick(OP_WRITE, write_time, CTRL, CORE_RST | control)
        scenario.close()
        scenario.chip.write(CTRL, CORE_RST | control)
        next_frame()
        scenario.close()

        # bypass raised, then one frame passed
        next_frame()
        scenario.place_after_tick(OP_BYPASS, frame_time, data=1)
        scenario.close()
        scenario.chip.set_bypass(True)
        next_frame()
        scenario.close()

        # bypass released at the handover of the passed words, then sweeps
        # 0 and 1
        next_frame(PASSTHROUGH)
        scenario.place_after_tick(OP_BYPASS, pass_time, data=0)
        scenario.close()
        scenario.chip.set_bypass(False)
        for _ in range(2):
            next_frame()
            scenario.close()
        offset -= HANDOVER_STEP


# A core datapath reset asks for its clear as a write of CTRL asks for a
# handover. The clear takes one cycle to start and 1,024 cycles of clear
# sweeps, so a tick taken 1,026 cycles after the request meets the first
# idle cycle. The phases, in cycles, put each of the two ticks of the run
# about half a cycle from either end of its cycle, as measured on the RTL.
CLEAR_IDLE_CYCLES = 1026
CLEAR_PHASES      = (-0.2, 0.4)
SWEEP_MIDDLE      = 1100


def clear_in_sweep(scenario):
    signals = scenario.signals
    control = SHIFT_EN | notch_enable(0b0001)

    # The clear starts in the middle of the sweep, after the frame's group
    # was handed over. The all-zero group replaces it, and the next tick is
    # sweep 0. Registers and the overrun count are kept.
    index = len(scenario.frames)
    scenario.open(signals.mixed_microphones(index), tone(index, 700, 0.25))
    write_time = (SWEEP_MIDDLE - WRITE_CYCLES) * CORE_NS - WRITE_EDGE_NS
    scenario.place_after_tick(OP_WRITE, write_time, CTRL, CORE_RST | control)
    scenario.read(OVERRUNS, CHAIN)
    scenario.read(MU2, CHAIN)
    scenario.close()
    scenario.chip.write(CTRL, CORE_RST | control)
    traffic(scenario, 2)


def clear_end(scenario):
    signals = scenario.signals
    control = SHIFT_EN | notch_enable(0b0001)

    # A tick in the last cycle of the clear is ignored, and one in the first
    # idle cycle after it is taken as sweep 0. Each clear is asked for well
    # before the frame's tick, and a normal frame comes first, so that a
    # lost or extra group shows.
    attempts = ((CLEAR_IDLE_CYCLES - 1, "ignored"), (CLEAR_IDLE_CYCLES, "taken"))
    for (cycle, tick), phase in zip(attempts, CLEAR_PHASES):
        traffic(scenario, 1)
        index = len(scenario.frames)
        scenario.open(signals.mixed_microphones(index), tone(index, 700, 0.25))
        write_time = -(cycle + WRITE_CYCLES + phase) * CORE_NS - WRITE_EDGE_NS
        scenario.place_after_tick(OP_WRITE, write_time, CTRL, CORE_RST | control)
        scenario.chip.write(CTRL, CORE_RST | control)
        scenario.close(tick)
        scenario.open(signals.mixed_microphones(index + 1), tone(index + 1, 700, 0.25))
        scenario.read(OVERRUNS)
        scenario.close()
        traffic(scenario, 1)


# A core datapath reset asked for during a clear starts it again from its
# first word. The second request stands 900 cycles after the first, so the
# first lands in the sweep of the frame before, after its handover, and the
# second finds the first clear at word 898. The phases, in cycles, put the
# two ticks of the restarted clear about half a cycle from either end of
# their cycles, as measured on the RTL.
RESTART_CYCLES = 900
RESTART_PHASES = (-0.1, 0.5)
FRAME_NS       = 256 * BCLK_NS


def clear_restart(scenario):
    signals = scenario.signals
    control = SHIFT_EN | notch_enable(0b0001)

    # A tick in the last cycle of the restarted clear is ignored, and one in
    # its first idle cycle is taken as sweep 0. A clear that went on from
    # the word where the first one stopped would end 898 cycles early and
    # take the first of these ticks.
    attempts = ((CLEAR_IDLE_CYCLES - 1, "ignored"), (CLEAR_IDLE_CYCLES, "taken"))
    for (cycle, tick), phase in zip(attempts, RESTART_PHASES):
        second_cycles = cycle + WRITE_CYCLES + phase
        first_cycles = second_cycles + RESTART_CYCLES

        # first clear, in the sweep of a normal frame
        index = len(scenario.frames)
        scenario.open(signals.mixed_microphones(index), tone(index, 700, 0.25))
        write_time = FRAME_NS - first_cycles * CORE_NS - WRITE_EDGE_NS
        scenario.place_after_tick(OP_WRITE, write_time, CTRL, CORE_RST | control)
        scenario.close()
        scenario.chip.write(CTRL, CORE_RST | control)

        # second clear, while the first runs
        scenario.open(signals.mixed_microphones(index + 1), tone(index + 1, 700, 0.25))
        write_time = -second_cycles * CORE_NS - WRITE_EDGE_NS
        scenario.place_after_tick(OP_WRITE, write_time, CTRL, CORE_RST | control)
        scenario.chip.write(CTRL, CORE_RST | control)
        scenario.close(tick)

        scenario.open(signals.mixed_microphones(index + 2), tone(index + 2, 700, 0.25))
        scenario.read(OVERRUNS)
        scenario.close()
        traffic(scenario, 1)


def reset_tdm(lanes):
    scenario = Scenario("reset_tdm", lanes, 505)
    scenario.write(MU0, 0x3000)

    # after five ticks, then after ten, and released just before a frame
    # pulse
    traffic(scenario, 5)
    tdm_reset_cycle(scenario, 2)
    traffic(scenario, 4)
    tdm_reset_cycle(scenario, 1)
    traffic(scenario, 4)
    tdm_reset_cycle(scenario, 1, first_edge=True)
    traffic(scenario, 4)

    # a frame pulse 224 periods after the last one restarts the count, and
    # the frame that it starts may carry any group with its low bits clear
    scenario.open(scenario.signals.mixed_microphones(0), 0, length=224)
    scenario.close()
    scenario.open(scenario.signals.mixed_microphones(1), 0, LENIENT)
    scenario.read(OVERRUNS)
    scenario.close()
    scenario.open(scenario.signals.mixed_microphones(1), 0)
    scenario.read(STATUS)
    scenario.close()
    scenario.finish()
    return scenario


def spi_abort(lanes):
    scenario = Scenario("spi_abort", lanes, 606)

    # a shift below 2 Hz is used as 2 Hz
    settings(scenario, 0x05)
    traffic(scenario, 4)
    signals = scenario.signals

    # write cut one bit short, then a full transfer
    scenario.open(signals.mixed_microphones(4), 0)
    scenario.write(MU0, 0xFFFF, abort=39)
    scenario.read(MU0, CHAIN)
    scenario.close()

    # cut early, with every CTRL bit set, then a write
    scenario.open(signals.mixed_microphones(5), 0)
    scenario.write(CTRL, FULL_MASK, abort=20)
    scenario.write(MU1, 0x2000)
    scenario.close()

    # read cut in its data, then a read
    scenario.open(signals.mixed_microphones(6), 0)
    scenario.read(MU1, abort=30)
    scenario.read(MU1)
    scenario.close()

    # one bit only, then a write with four extra bits
    scenario.open(signals.mixed_microphones(7), 0)
    scenario.write(CTRL, CORE_RST, abort=1)
    scenario.write(MU3, 0x0400, bits=44)
    scenario.close()

    # cut after the address, then a read
    scenario.open(signals.mixed_microphones(8), 0)
    scenario.write(MU2, 0, abort=8)
    scenario.read(MU2)
    scenario.close()

    # a write of 52 bits and a read of 56, whose bit counter stops at 48
    scenario.open(signals.mixed_microphones(9), 0)
    scenario.write(MU2, 0x0A5A, bits=52)
    scenario.read(MU2, bits=56)
    scenario.close()
    traffic(scenario, 4)
    scenario.finish()
    return scenario


def reset_in_read(lanes):
    scenario = Scenario("reset_in_read", lanes, 707)
    settings(scenario)
    scenario.write(IRQ_EN, 0)
    traffic(scenario, 5)

    # the read's tail would be a write of CTRL or IRQ_EN if it were taken
    scenario.open(scenario.signals.mixed_microphones(5), 0, SKIP)
    scenario.read_across_reset(MU0)
    scenario.read(CTRL, CHAIN)
    scenario.read(IRQ_EN, CHAIN)
    scenario.read(MU0, CHAIN)
    scenario.close("none", irq=IRQ_ANY)
    traffic(scenario, 4)

    # a write that starts in the reset and ends after it is ignored
    scenario.open(scenario.signals.mixed_microphones(10), 0)
    scenario.write(MU1, 0x1357)
    scenario.close()
    scenario.open(scenario.signals.mixed_microphones(11), 0, SKIP)
    scenario.write_across_reset(MU0, 0x2468, 60, 20)
    scenario.read(MU0, CHAIN)
    scenario.read(MU1, CHAIN)
    scenario.close("none", irq=IRQ_ANY)
    traffic(scenario, 4)
    scenario.finish()
    return scenario


def overrun(lanes):
    scenario = Scenario("overrun", lanes, 808)
    scenario.write(IRQ_EN, STATUS_OVERRUN)
    scenario.write(MU0, 0x2000)
    traffic(scenario, 4)
    signals = scenario.signals

    # a core clock of 17 ns makes the busy time longer than a frame and
    # shorter than two, so every other tick is an overrun
    slow = [("read", STATUS), ("read", OVERRUNS), ("write", STATUS, STATUS_OVERRUN),
            ("write", STATUS, 0x3), ("write", OVERRUNS, 0x1234), ("read", OVERRUNS),
            ("write", IRQ_EN, 0), ("read", FRAME_LAST), ("write", IRQ_EN, STATUS_OVERRUN)]
    for step in range(10):
        index = len(scenario.frames)
        scenario.open(signals.mixed_microphones(index), tone(index, 900, 0.3))
        if step == 0:
            scenario.set_clock(17000, 90)
        elif step - 1 < len(slow):
            action = slow[step - 1]
            if action[0] == "write":
                scenario.write(action[1], action[2])
            else:
                flags = NONZERO if action[1] == FRAME_LAST else 0
                scenario.read(action[1], flags, 0 if flags else FULL_MASK)
        scenario.close("taken" if step % 2 == 0 else "overrun")

    # back to the nominal clock, once the core is idle
    index = len(scenario.frames)
    scenario.open(signals.mixed_microphones(index), tone(index, 900, 0.3))
    scenario.set_clock(0, 90)
    scenario.close()

    # OVERRUN with IRQ_POL 1 holds irq low, and its clear raises it
    scenario.open(signals.mixed_microphones(index), tone(index, 900, 0.3))
    scenario.write(CTRL, 0x0C | IRQ_POL)
    scenario.close()
    scenario.open(signals.mixed_microphones(index + 1), tone(index + 1, 900, 0.3))
    scenario.write(STATUS, STATUS_OVERRUN)
    scenario.close()
    scenario.open(signals.mixed_microphones(index + 2), tone(index + 2, 900, 0.3))
    scenario.read(OVERRUNS)
    scenario.close()
    scenario.open(signals.mixed_microphones(index + 3), tone(index + 3, 900, 0.3))
    scenario.read(STATUS)
    scenario.close()

    # FRAME_MAX clears on a write and takes the next frame's count
    scenario.open(signals.mixed_microphones(index + 4), tone(index + 4, 900, 0.3))
    scenario.write(FRAME_MAX, 0)
    scenario.read(FRAME_MAX)
    scenario.close()
    scenario.open(signals.mixed_microphones(index + 5), tone(index + 5, 900, 0.3))
    scenario.read(FRAME_MAX, NONZERO, 0)
    scenario.close()
    traffic(scenario, 2)
    scenario.finish()
    return scenario


def bypass(lanes):
    scenario = Scenario("bypass", lanes, 909)
    settings(scenario, polarity=IRQ_POL)
    traffic(scenario, 6)
    signals = scenario.signals

    # strap raised after the window, before the tick
    scenario.open(signals.mixed_microphones(6), tone(6, 700, 0.25))
    scenario.set_bypass(True, 100)
    scenario.close()
    for step in range(5):
        index = len(scenario.frames)
        scenario.open(signals.mixed_microphones(index), signals.full_scale(), PASSTHROUGH)
        if step == 1:
            scenario.read(STATUS)
        elif step == 2:
            scenario.write(MU0, 0x1000)
        elif step == 3:
            scenario.read(OVERRUNS)
        scenario.close()

    # released early in the frame, so the clear ends before the tick
    index = len(scenario.frames)
    scenario.open(signals.mixed_microphones(index), tone(index, 700, 0.25), PASSTHROUGH)
    scenario.set_bypass(False, 8)
    scenario.close()
    traffic(scenario, 8)
    scenario.finish()
    return scenario


def howl(lanes):
    scenario = Scenario("howl", lanes, 1010)
    signals = scenario.signals
    scenario.write(IRQ_EN, STATUS_ENGAGE | STATUS_RELEASE)
    scenario.write(HOWL_STEP, 0xFF)
    scenario.write(HOWL_ON, 0x3A_0000)
    scenario.write(HOWL_OFF, 0x38_0000)
    scenario.write(MU0, 0x0400)

    # the feed tone reaches the DAC after the Hilbert delay, and then every
    # microphone howls for three frames, just above HOWL_ON, so the level
    # falls below HOWL_OFF about ten frames later
    loud = range(31, 34)
    engaged_at = released_at = None
    frame_count = 60
    for index in range(frame_count):
        feed = tone(index, 7000, 0.3)
        if index in loud:
            microphones = [clip(tone(index, 7000, 0.47, m)) for m in range(4)]
        else:
            microphones = [clip(signals.noise(0.005)) for _ in range(4)]
        scenario.open(microphones, feed)

        state = scenario.chip.read(STATUS)
        since_engage = index - engaged_at if engaged_at is not None else None
        since_release = index - released_at if released_at is not None else None
        if since_release is not None:
            # RELEASE alone raises irq with IRQ_POL back at 0. Clear the two
            # status bits one at a time, then hand notch 3 back to its
            # registers.
            actions = {
                1: ("read", STATUS),
                2: ("write", CTRL, HOWL_EN | SHIFT_EN),
                3: ("write", STATUS, STATUS_RELEASE),
                4: ("read", STATUS),
                5: ("write", STATUS, STATUS_ENGAGE),
                6: ("read", HOWL_STATE),
                7: ("write", CTRL, SHIFT_EN | notch_enable(0b1000)),
                8: ("write", NOTCH_RHO[3], 0xF800),
                9: ("read", NOTCH_C[3]),
            }
        elif since_engage is not None:
            # The detector owns notch 3 while it is engaged. With IRQ_POL 1,
            # ENGAGE holds irq low, and RELEASE alone will.
            actions = {
                1: ("read", HOWL_STATE),
                2: ("write", NOTCH_C[3], notch_coefficient(1000)),
                3: ("read", STATUS),
                4: ("write", CTRL, HOWL_EN | SHIFT_EN | IRQ_POL),
                5: ("write", IRQ_EN, STATUS_RELEASE),
            }
        else:
            actions = {}
        key = since_release if since_release is not None else since_engage
        if key in actions:
            action = actions[key]
            if action[0] == "write":
                scenario.write(action[1], action[2])
            else:
                scenario.read(action[1])
        elif index % 3 == 0:
            scenario.read(ANF_COEF)
        scenario.close()

        now = scenario.chip.read(STATUS)
        if now & STATUS_ENGAGE and not state & STATUS_ENGAGE and engaged_at is None:
            engaged_at = index
        if now & STATUS_RELEASE and not state & STATUS_RELEASE and released_at is None:
            released_at = index
        if released_at is not None and index >= released_at + 10:
            break
    if engaged_at is None or released_at is None or released_at - engaged_at <= 5:
        raise RuntimeError(f"howl: engage at {engaged_at}, release at {released_at}")
    scenario.finish()
    print(f"howl: engaged in frame {engaged_at}, released in frame {released_at}")
    return scenario


def saturation(lanes):
    scenario = Scenario("saturation", lanes, 1212)
    signals = scenario.signals
    full = SAMPLE_MAXIMUM

    # DELTA is 0 at each clear, so every normalizer that no power has
    # reached yet is 0, taken as 1, and the largest step sizes drive the
    # step factors, the coefficients, the filter outputs and the errors
    # into their limits.
    scenario.write(DELTA, 0)
    for lane in range(4):
        scenario.write(MU0 + lane, 0xFFFF)
    scenario.write(SHIFT, 0xC0)

    # notch 0 with c just below 2 and a radius of 0 has a gain of 4 at DC
    scenario.write(NOTCH_C[0], 0x1_FFFF)
    scenario.write(NOTCH_RHO[0], 0)
    scenario.write(CTRL, CORE_RST | SHIFT_EN | notch_enable(0b0001))

    # The feed steps down and then up by levels that the notch takes
    # beyond full scale. As each step passes the centre of the Hilbert
    # filter, the quadrature output has the opposite sign of the in-phase
    # one, and the mixer output goes beyond full scale too.
    for index in range(40):
        level = -0.4 if index < 6 else 0.4
        scenario.frame([signals.full_scale() for _ in range(4)], level * (1 << 23))

    # A small DC feed on the plain forward path keeps the normalizers small
    # while loud microphones of fixed sign drive the models.
    scenario.open([signals.full_scale() for _ in range(4)], 0)
    scenario.write(CTRL, CORE_RST)
    scenario.read(DELTA)
    scenario.close("ignored")
    for index in range(88):
        swing = full if (index // 16) % 2 else -full - 1
        microphones = [full, -full - 1, swing, -1 - swing]
        scenario.frame(microphones, 1 << 18)

    # SATURATED from each error alone, its meetings with IRQ_POL and with
    # STATUS writes, then from the DAC
    held = hold_estimates(scenario)
    clamp_each_error(scenario, held)
    polarity_meetings(scenario, held)
    status_meetings(scenario, held)
    clamp_dac(scenario)
    bypass_at_handover(scenario)
    scenario.finish()
    return scenario


# The models are trained on fixed words towards y(0) and y(2) positive and
# y(1) and y(3) negative, and then held. The quiet words give errors
# exactly at the limits, which are not clamped, and the clamp words give
# errors one step beyond them.
LIMIT_WORDS    = [SAMPLE_MAXIMUM, SAMPLE_MINIMUM, SAMPLE_MAXIMUM, SAMPLE_MINIMUM]
TRAINED_LEVEL  = 1 << 22
TRAINING_LIMIT = 60
DC_FEED        = 1 << 18
HOLD_DELTA     = 1 << 26

# STATUS is read early in a frame and cleared before its tick. irq is
# checked ahead of that read, and ahead of a meeting's write.
EARLY_READ      = 40
EARLY_IRQ       = 20
IRQ_BEFORE_TICK = 96


class HeldWords:

    def __init__(self, estimates):
        self.estimates = tuple(estimates)
        self.quiet = [SAMPLE_MINIMUM + y if y > 0 else SAMPLE_MAXIMUM + y for y in estimates]

    def clamping(self, microphone):
        words = list(self.quiet)
        words[microphone] += -1 if self.estimates[microphone] > 0 else 1
        return words


def expect_clamped(scenario, outputs):
    clamped = tuple(scenario.chip.clamped)
    wanted = tuple(index in outputs for index in range(5))
    if clamped != wanted:
        raise RuntimeError(f"saturation: frame {len(scenario.frames) - 1} clamps {clamped}")


def read_and_clear(scenario, position=EARLY_READ):
    scenario.read(STATUS, position=position)
    scenario.write(STATUS, STATUS_SATURATED)


def hold_estimates(scenario):
    # Every step size is still at its largest. The shifter is off, so the
    # DC feed enters the history 31 frames after the clear. A DELTA above
    # the energy that 34 frames of the feed bring keeps partition 0 from
    # being held.
    scenario.open(LIMIT_WORDS, DC_FEED)
    scenario.write(STATUS, STATUS_ALL)
    scenario.write(IRQ_EN, STATUS_SATURATED)
    scenario.close()
    scenario.open(LIMIT_WORDS, DC_FEED)
    scenario.write(DELTA, HOLD_DELTA)
    scenario.write(CTRL, CORE_RST)
    scenario.read(STATUS)
    scenario.close("ignored")
    for index in range(TRAINING_LIMIT):
        if min(abs(y) for y in scenario.chip.filter_outputs) >= TRAINED_LEVEL:
            break
        scenario.open(LIMIT_WORDS, DC_FEED)
        if index % 8 == 0:
            scenario.read(STATUS)
        elif index % 8 == 4:
            scenario.read(FRAME_LAST, value=BUSY_CYCLES)
            scenario.read(FRAME_MAX, value=BUSY_CYCLES)
        scenario.close()
        expect_clamped(scenario, ())
    else:
        raise RuntimeError(f"saturation: estimates {scenario.chip.filter_outputs}")

    # every step size 0 holds the models
    for pair in (0, 2):
        scenario.open(LIMIT_WORDS, DC_FEED)
        scenario.write(MU0 + pair, 0)
        scenario.write(MU0 + pair + 1, 0)
        scenario.close()
    return HeldWords(scenario.chip.filter_outputs)


def clamp_each_error(scenario, held):
    # Each microphone clamps alone, those that each lane serves second
    # included. The bit raises irq through IRQ_EN bit 3 only, survives a
    # write of 0 to it, and clears on a write of 1.
    for microphone in range(4):
        scenario.open(held.clamping(microphone), DC_FEED)
        scenario.read(STATUS)
        scenario.close()
        expect_clamped(scenario, (microphone,))

        scenario.open(held.quiet, DC_FEED)
        if microphone == 1:
            scenario.write(IRQ_EN, STATUS_ALL & ~STATUS_SATURATED)
        elif microphone == 2:
            scenario.write(STATUS, STATUS_ALL & ~STATUS_SATURATED)
        scenario.read(STATUS)
        scenario.close()

        scenario.open(held.quiet, DC_FEED)
        if microphone == 1:
            scenario.write(IRQ_EN, STATUS_SATURATED)
        scenario.write(STATUS, STATUS_SATURATED)
        scenario.read(STATUS)
        scenario.close()
        expect_clamped(scenario, ())
        if scenario.chip.filter_outputs != held.estimates:
            raise RuntimeError("saturation: the held estimates moved")


# Writes that meet the setting of SATURATED. Each time is that of the 40th
# rising edge of spi_sclk after the rising BCLK edge of the tick, in core
# cycles. The bit is set in the cycle of the handover, a write of STATUS
# in the same cycle leaves it set, and one in the cycle after clears it. A
# clear asked for in the cycle in which the frame asks for its handover
# drops the group, and one a cycle later follows it. The times were
# measured on the RTL for the frames in which they stand, and each lies
# about half a cycle from either end of the cycle that it aims at.
SET_BEFORE  = "set before"
SET_SAME    = "set same"
SET_AFTER   = "set after"
CLEAR_SAME  = "clear same"
CLEAR_AFTER = "clear after"

STATUS_MEETINGS   = [(SET_SAME, 76.25), (SET_AFTER, 77.05), (SET_BEFORE, 74.75),
                     (SET_SAME, 76.45), (CLEAR_AFTER, 75.15)]
DAC_MEETING       = (CLEAR_SAME, 74.10)
DAC_MEETING_FRAME = 40
DAC_CLAMPS        = {39: (4,)}
SHIFT_ON_FRAME    = 34
MEETING_READ      = 8

# Pulses of irq between the check before a meeting's write and the check
# in the next frame, with SATURATED enabled. A write of 1 to SATURATED in
# the cycle after the set makes a pulse of one cycle. The write of the
# clear that follows the handover lands a cycle before the set, so the
# change of IRQ_POL that it carries makes a pulse of one cycle too. The
# clear that drops the group leaves the change of IRQ_POL alone.
MEETING_PULSES = {SET_BEFORE: 0, SET_SAME: 0, SET_AFTER: 1, CLEAR_AFTER: 1, CLEAR_SAME: 0}


def meeting(scenario, kind, edge_cycles, control=0):
    # The frame is taken before or after the write, as the outcome needs.
    # The write lands after the frame's irq check, which sees the level
    # before it.
    time_ns = edge_cycles * CORE_NS - WRITE_EDGE_NS
    chip = scenario.chip
    level = int(chip.irq)
    if kind in (SET_BEFORE, SET_SAME, SET_AFTER):
        scenario.place_after_tick(OP_WRITE, time_ns, STATUS, STATUS_SATURATED)
        if kind == SET_AFTER:
            scenario.close(irq=level)
            chip.write(STATUS, STATUS_SATURATED)
        else:
            chip.write(STATUS, STATUS_SATURATED)
            scenario.close(irq=level)
    else:
        scenario.place_after_tick(OP_WRITE, time_ns, CTRL, CORE_RST | control)
        if kind == CLEAR_AFTER:
            scenario.close(irq=level)
            chip.write(CTRL, CORE_RST | control)
        else:
            chip.write(CTRL, CORE_RST | control)
            scenario.close("ignored", irq=level)


def status_meetings(scenario, held):
    # IRQ_POL is 1 from the meetings before, and the clear writes it back
    # to 0
    for attempt, (kind, edge_cycles) in enumerate(STATUS_MEETINGS):
        microphone = attempt % 4
        scenario.open(held.clamping(microphone), DC_FEED)
        scenario.check_irq(IRQ_BEFORE_TICK, 0)
        meeting(scenario, kind, edge_cycles)
        scenario.open(held.quiet, DC_FEED)
        scenario.check_irq(EARLY_IRQ, MEETING_PULSES[kind])
        read_and_clear(scenario)
        scenario.close()


# Writes of CTRL that change IRQ_POL as SATURATED is set, timed as the
# meetings above. A change in the cycle of the set leaves irq as it was,
# and one a cycle before or after it makes a pulse of one cycle. IRQ_POL
# changes at every attempt, so irq is at the same level before and after
# it. Seven attempts, 14 frames, keep the phase of the meetings that
# follow to within 0.04 cycles.
POLARITY_BEFORE = "polarity before"
POLARITY_SAME   = "polarity same"
POLARITY_AFTER  = "polarity after"

POLARITY_MEETINGS = [(POLARITY_SAME, 76.30), (POLARITY_BEFORE, 75.02), (POLARITY_AFTER, 76.74),
                     (POLARITY_SAME, 76.46), (POLARITY_BEFORE, 75.17), (POLARITY_AFTER, 76.89),
                     (POLARITY_SAME, 75.61)]
POLARITY_PULSES   = {POLARITY_BEFORE: 1, POLARITY_SAME: 0, POLARITY_AFTER: 1}


def polarity_meetings(scenario, held):
    chip = scenario.chip
    polarity = 0
    for attempt, (kind, edge_cycles) in enumerate(POLARITY_MEETINGS):
        scenario.open(held.clamping(attempt % 4), DC_FEED)
        level = int(chip.irq)
        scenario.check_irq(IRQ_BEFORE_TICK, 0 if attempt else None)
        polarity ^= IRQ_POL
        time_ns = edge_cycles * CORE_NS - WRITE_EDGE_NS
        scenario.place_after_tick(OP_WRITE, time_ns, CTRL, polarity)
        chip.write(CTRL, polarity)
        scenario.close(irq=level)
        scenario.open(held.quiet, DC_FEED)
        scenario.check_irq(EARLY_IRQ, POLARITY_PULSES[kind])
        read_and_clear(scenario)
        scenario.close()


def clamp_dac(scenario):
    # With the notch's gain of 4 at DC the notch output is clamped, which
    # does not count, and with the shifter off it reaches the DAC as a
    # full-scale word. With the shifter on, the mixer clamps in every frame
    # from the moment the step of the feed passes the centre of the Hilbert
    # filter. A clear drops the second of those groups.
    control = notch_enable(0b0001)
    scenario.open(LIMIT_WORDS, 0)
    scenario.write(CTRL, CORE_RST | control)
    scenario.close("ignored")
    for index in range(DAC_MEETING_FRAME + 3):
        level = -0.4 if index < 6 else 0.4
        scenario.open(LIMIT_WORDS, level * (1 << 23))
        if index == SHIFT_ON_FRAME:
            scenario.write(CTRL, SHIFT_EN | control)
        elif index == DAC_MEETING_FRAME:
            read_and_clear(scenario, MEETING_READ)
            scenario.check_irq(IRQ_BEFORE_TICK)
            meeting(scenario, *DAC_MEETING, control=SHIFT_EN | control | IRQ_POL)
        elif index == DAC_MEETING_FRAME + 1:
            scenario.check_irq(EARLY_IRQ, MEETING_PULSES[DAC_MEETING[0]])
            read_and_clear(scenario)
        else:
            read_and_clear(scenario)
        if index != DAC_MEETING_FRAME:
            scenario.close()
        expect_clamped(scenario, DAC_CLAMPS.get(index, ()))
        if index == SHIFT_ON_FRAME - 1 and scenario.chip.last_group[4] != SAMPLE_MINIMUM:
            raise RuntimeError("saturation: no full-scale DAC word")


# Rises of the bypass strap at the handover of a clamped DAC word, timed
# from the rising BCLK edge of the tick in core cycles. The first is taken
# a cycle before the handover, which drops the group and leaves SATURATED
# clear. The second is taken in the cycle of the handover, so the group and
# SATURATED stand. Either way the all-zero group of the clear goes out
# next. The times were measured on the RTL for the frames in which they
# stand, and each lies half a cycle from either end of its cycle.
BYPASS_MEETINGS = [("drop", 75.53), ("stand", 76.75)]
CLAMP_LIMIT     = 40
BYPASS_FALL     = 8


def bypass_at_handover(scenario):
    # The clear of the DAC meeting emptied the Hilbert delay line, so the
    # constant feed passes its centre again about 32 frames later, and the
    # mixer then clamps in every frame. The fall of the strap clears it
    # again for the second attempt.
    chip = scenario.chip
    feed = 0.4 * (1 << 23)
    for kind, edge_cycles in BYPASS_MEETINGS:
        for _ in range(CLAMP_LIMIT):
            ahead = copy.deepcopy(chip)
            ahead.frame(LIMIT_WORDS, int(feed))
            if any(ahead.clamped):
                break
            scenario.frame(LIMIT_WORDS, feed)
            expect_clamped(scenario, ())
        else:
            raise RuntimeError("saturation: no clamped DAC word after the clear")

        status = chip.read(STATUS)
        scenario.open(LIMIT_WORDS, feed)
        scenario.check_irq(IRQ_BEFORE_TICK)
        scenario.place_after_tick(OP_BYPASS, edge_cycles * CORE_NS, data=1)
        scenario.close()
        expect_clamped(scenario, (4,))

        # the model hands every group over, so a dropped one takes its bit back
        if kind == "drop":
            chip.status = status
        chip.set_bypass(True)

        scenario.open(LIMIT_WORDS, feed)
        scenario.check_irq(EARLY_IRQ, 0)
        read_and_clear(scenario)
        scenario.close()
        scenario.open(LIMIT_WORDS, feed, PASSTHROUGH)
        scenario.set_bypass(False, BYPASS_FALL)
        scenario.close()


# ANF_COEF and HOWL_STATE are read once more in the frames after the two
# limits. The frames are fixed, so that the stimulus of the run does not
# move when the detector's arithmetic does: the upper limit is met in frame
# 521, and the lower one from frame 1,806 on, where the reads every 128
# frames show it.
LIMIT_READS = (522, 1712)


def nco_turn(lanes):
    scenario = Scenario("nco_turn", lanes, 1111, compact=True)

    # With every step size at 0 the models stay at 0, so each error is its
    # microphone word, here 0, and the DAC sample carries the test.
    for lane in range(4):
        scenario.write(MU0 + lane, 0)
    scenario.write(SHIFT, 0xC0)
    scenario.write(HOWL_STEP, 0xFF)
    scenario.write(CTRL, HOWL_EN | SHIFT_EN)

    # A tone at 16 kHz drives the adaptive notch to its upper limit, a tone
    # at 50 Hz then to its lower one. The 12 Hz shift meanwhile takes the
    # phase past three quarters of a turn, through every quadrant. A core
    # clock of 13.5 ns still ends each frame's 2,170 busy cycles before the
    # next tick, and saves a quarter of the simulated cycles.
    detector = scenario.chip.detector
    limits = {"upper": None, "lower": None}
    index = 0
    while True:
        phase_index = scenario.chip.shifter.phase >> 22
        if limits["lower"] is not None and phase_index >= 772:
            break
        if index > 2400:
            raise RuntimeError(f"nco_turn: limits {limits}, phase index {phase_index}")
        if limits["upper"] is None:
            feed = 0.45 * (1 << 23) * (1 if index % 2 else -1)
        else:
            feed = tone(index, 50, 0.45)
        scenario.open([0, 0, 0, 0], feed)
        if index == 0:
            scenario.set_clock(13500, 0)
        if index in LIMIT_READS:
            scenario.read(ANF_COEF)
            scenario.read(HOWL_STATE)
        elif index % 128 == 64:
            scenario.read(ANF_COEF)
        scenario.close()
        if limits["upper"] is None and detector.coefficient == 0x1_FFFF:
            limits["upper"] = index
        if limits["upper"] is not None and limits["lower"] is None \
                and detector.coefficient == -0x2_0000:
            limits["lower"] = index
        index += 1
    scenario.finish()
    print(f"nco_turn: upper limit in frame {limits['upper']}, lower in {limits['lower']}")
    return scenario


# A steady tone at half of full scale in the feed, 1 kHz and then about
# 400 Hz, with every step size at 0, so each error is its microphone word.
# HOWL_STEP takes the adaptive notch to each tone in steps of 0xFF, then
# 0x10 once the coefficient is near it, and 0x01 once it meets it. At 0x10
# the sign-sign loop keeps swinging about 130 around the tone (65 Hz at
# 400 Hz), and unit steps hold it within about 20. The mean of the reads
# must lie within 3 Hz of the tone and every read within 10 Hz. The second
# tone follows the first without a clear, so the coefficient moves about
# 2,100 to it in ten frames, against about 510 frames from 0.
TONE_LEVEL     = 0.5
TONES          = (1000, 400)
RATE           = 32000
HILBERT_DELAY  = 31
QUIET_LEVEL    = 1000
NEAR_UNITS     = 600
MEET_UNITS     = 16
TRACK_LIMIT    = 700
SETTLE_FRAMES  = 96
READ_FRAMES    = 64
READ_SPACING   = 4
TONE_TOLERANCE = 3.0
READ_TOLERANCE = 10.0

# Loud microphones then engage the detector, which freezes its coefficient
# into notch 3. The notch starts from a zero state and its transient falls
# by rho a frame, so the depth at the DAC is measured from 128 frames after
# the engage, and the level L falls below HOWL_OFF only about 200 frames
# after the loud frames.
LOUD_LEVEL     = 0.3
LOUD_FRAMES    = 4
DEPTH_FIRST    = 128
DEPTH_FRAMES   = 64
DEPTH_DB       = 20.0


def tone_coefficient(frequency):
    return -2 * math.cos(2 * math.pi * frequency / RATE) * 65536


def coefficient_frequency(coefficient):
    cosine = min(max(-coefficient / 131072, -1.0), 1.0)
    return math.acos(cosine) * RATE / (2 * math.pi)


def tone_amplitude(samples, frequency, first):
    phase = 2 * math.pi * frequency * np.arange(first, first + len(samples)) / RATE
    samples = np.asarray(samples, dtype=float)
    return 2 * math.hypot(np.dot(samples, np.sin(phase)), np.dot(samples, np.cos(phase))) / len(samples)


def howl_tone(lanes):
    scenario = Scenario("howl_tone", lanes, 1313)
    random = scenario.signals.random
    detector = scenario.chip.detector
    dac = []
    feed = {"phase": 0.0, "frequency": TONES[0], "switch": None}

    def quiet():
        return [int(value) for value in random.integers(-QUIET_LEVEL, QUIET_LEVEL + 1, 4)]

    def open_frame(microphones=None):
        # the feed keeps its phase across the change of tone
        index = len(scenario.frames)
        if index == feed["switch"]:
            feed["frequency"] = TONES[1]
        sample = TONE_LEVEL * (1 << 23) * math.sin(feed["phase"])
        feed["phase"] += 2 * math.pi * feed["frequency"] / RATE
        scenario.open(quiet() if microphones is None else microphones, sample)

    def close_frame():
        scenario.close()
        dac.append(scenario.chip.last_group[4])

    # The core clock of 13.5 ns ends every frame's busy time before the
    # next tick and saves a quarter of the simulated cycles.
    open_frame()
    scenario.set_clock(13500, 0)
    scenario.write(CTRL, HOWL_EN)
    scenario.write(HOWL_STEP, 0xFF)
    close_frame()
    for pair in (MU0, MU2):
        open_frame()
        scenario.write(pair, 0)
        scenario.write(pair + 1, 0)
        close_frame()

    results = []
    for number, frequency in enumerate(TONES):
        target = tone_coefficient(frequency)

        # the tone reaches the detector after the Hilbert delay
        arrival = HILBERT_DELAY + (feed["switch"] if number else 0)
        while len(scenario.frames) < arrival:
            open_frame()
            close_frame()
        if number:
            open_frame()
            scenario.write(HOWL_STEP, 0xFF)
            close_frame()

        # near, then meeting the tone
        start = len(scenario.frames)
        for step, units in ((0x10, NEAR_UNITS), (0x01, MEET_UNITS)):
            while abs(detector.coefficient - target) >= units:
                if len(scenario.frames) - start > TRACK_LIMIT:
                    raise RuntimeError(f"howl_tone: coefficient {detector.coefficient} not near "
                                       f"{target:.0f} for {frequency} Hz")
                open_frame()
                close_frame()
            open_frame()
            scenario.write(HOWL_STEP, step)
            close_frame()

        # The next tone enters the feed so that it reaches the detector as
        # the reads end.
        reads = []
        first = len(scenario.frames) + SETTLE_FRAMES
        if number + 1 < len(TONES):
            feed["switch"] = first + READ_FRAMES - HILBERT_DELAY
        while len(scenario.frames) < first + READ_FRAMES:
            open_frame()
            if len(scenario.frames) > first and (len(scenario.frames) - first) % READ_SPACING == 0:
                reads.append(signed(scenario.read(ANF_COEF), 32))
            close_frame()
        mean = coefficient_frequency(sum(reads) / len(reads))
        spread = [coefficient_frequency(value) for value in (max(reads), min(reads))]
        results.append(f"{frequency} Hz read as {mean:.2f} Hz ({spread[0]:.1f} to {spread[1]:.1f} Hz)")
        worst = max(abs(value - frequency) for value in spread)
        if abs(mean - frequency) > TONE_TOLERANCE or worst > READ_TOLERANCE:
            raise RuntimeError(f"howl_tone: {results[-1]}")

    # engage on the last tone, with the status and the frozen coefficient
    frequency = TONES[-1]
    engaged_at = None
    for _ in range(LOUD_FRAMES):
        index = len(scenario.frames)
        open_frame([clip(tone(index, frequency, LOUD_LEVEL, m)) for m in range(4)])
        close_frame()
        if engaged_at is None and detector.engaged:
            engaged_at = index
    if engaged_at is None:
        raise RuntimeError("howl_tone: the detector did not engage")
    frozen = coefficient_frequency(detector.frozen)
    open_frame()
    scenario.read(HOWL_STATE)
    scenario.read(STATUS)
    close_frame()

    # depth of notch 3 at the tone
    while len(scenario.frames) < engaged_at + DEPTH_FIRST + DEPTH_FRAMES:
        open_frame()
        close_frame()
        if not detector.engaged:
            raise RuntimeError(f"howl_tone: released in frame {len(scenario.frames) - 1}")
    before = tone_amplitude(dac[engaged_at - DEPTH_FRAMES : engaged_at], frequency, engaged_at - DEPTH_FRAMES)
    first = engaged_at + DEPTH_FIRST
    after = tone_amplitude(dac[first : first + DEPTH_FRAMES], frequency, first)
    depth = 20 * math.log10(before / max(after, 1.0))
    results.append(f"engaged in frame {engaged_at} at {frozen:.1f} Hz, tone {depth:.1f} dB lower")
    if depth < DEPTH_DB:
        raise RuntimeError(f"howl_tone: notch 3 lowers the tone by {depth:.1f} dB only")
    scenario.finish()
    print("howl_tone: " + ", ".join(results))
    return scenario


# The partition-0 hold at its limit. A DC feed on the plain forward path
# reaches the history 31 frames after the reset, so power sweep 32 sums one
# sample into P(0), and each later sweep adds the same energy to E. DELTA is
# set from the model so that E equals P(0) + delta exactly before sweep
# HOLD_EDGE_SWEEP, in the middle of that power set's use: partition 0 is
# updated there and held from the next sweep to the end of the set. Every
# other partition still sees zero history, so a step unit that holds one
# sweep early leaves every model short of one update, and all four errors
# differ from the next group on.
HOLD_EDGE_FEED  = 3 << 18
HOLD_EDGE_SWEEP = 40
HOLD_EDGE_WORDS = [1 << 20, -(1 << 20), 3 << 18, -(3 << 18)]
HOLD_EDGE_STEPS = (0x1000, 0x0C00, 0x1400, 0x0800)
HOLD_EDGE_AFTER = 4


def next_hold(chip):
    # E, P(0) and the hold of the next sweep, from a copy of the step unit
    unit = copy.deepcopy(chip.step_unit)
    unit.begin_sweep(chip.sweep_index, chip.read(DELTA))
    return unit.energy_in_use, unit.powers_in_use[0], unit.held


def raised_frame(chip, microphones, feed):
    # The step unit whose E_pend starts each power sweep at 1 instead of 0
    power_sweep = chip.sweep_index % POWER_PERIOD == 0
    chip.frame(microphones, feed)
    if power_sweep:
        chip.step_unit.energy_pending += 1


def hold_edge(lanes):
    scenario = Scenario("hold_edge", lanes, 1414)

    # E and P(0) follow the feed alone, so a first pass gives DELTA
    probe = AfcChip(lanes)
    probe.write(CTRL, 0)
    for _ in range(HOLD_EDGE_SWEEP):
        probe.frame(HOLD_EDGE_WORDS, HOLD_EDGE_FEED)
    energy, power, _ = next_hold(probe)
    delta = energy - power
    if not 0 < delta <= FULL_MASK:
        raise RuntimeError(f"hold_edge: E {energy} and P(0) {power} give no DELTA")

    scenario.write(DELTA, delta)
    for microphone, step in enumerate(HOLD_EDGE_STEPS):
        scenario.write(MU0 + microphone, step)
    scenario.write(CTRL, 0)
    scenario.read(DELTA)

    # the same frames through a copy with the faulty step unit
    chip = scenario.chip
    raised = copy.deepcopy(chip)
    differs = None
    while differs is None or len(scenario.frames) < differs + HOLD_EDGE_AFTER:
        sweep = chip.sweep_index
        if sweep > HOLD_EDGE_SWEEP + POWER_PERIOD:
            raise RuntimeError("hold_edge: the faulty step unit gives the same errors")
        energy, power, held = next_hold(chip)
        raised_held = next_hold(raised)[2]
        if sweep == HOLD_EDGE_SWEEP:
            edge = (energy, power)
            if energy != power + delta or held or not raised_held:
                raise RuntimeError(f"hold_edge: sweep {sweep} has E {energy}, P(0) {power}, "
                                   f"hold {held}, and {raised_held} with E_pend from 1")
        elif held != raised_held:
            raise RuntimeError(f"hold_edge: the faulty step unit differs at sweep {sweep}")
        scenario.frame(HOLD_EDGE_WORDS, HOLD_EDGE_FEED)
        raised_frame(raised, HOLD_EDGE_WORDS, HOLD_EDGE_FEED)
        if differs is None and raised.last_group != chip.last_group:
            if any(raised.last_group[m] == chip.last_group[m] for m in range(4)):
                raise RuntimeError(f"hold_edge: sweep {sweep} leaves some errors unchanged")
            differs = len(scenario.frames)
    scenario.finish()
    print(f"hold_edge: DELTA {delta:#010x}, E {edge[0]} = P(0) {edge[1]} + DELTA before sweep "
          f"{HOLD_EDGE_SWEEP}, errors with E_pend from 1 differ from frame {differs}")
    return scenario


RUNS = {
    "workload":      workload,
    "registers":     registers,
    "reset_chip":    reset_chip,
    "reset_core":    reset_core,
    "reset_tdm":     reset_tdm,
    "spi_abort":     spi_abort,
    "reset_in_read": reset_in_read,
    "overrun":       overrun,
    "bypass":        bypass,
    "howl":          howl,
    "saturation":    saturation,
    "nco_turn":      nco_turn,
    "howl_tone":     howl_tone,
    "hold_edge":     hold_edge,
}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="write testbench vectors into tests/cases")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    # every run is built before any is saved, so a failed check writes nothing
    scenarios = [RUNS[name](arguments.lanes) for name in arguments.runs]
    for scenario in scenarios:
        scenario.save(pathlib.Path(arguments.output) / scenario.name)
        print(f"{scenario.name}: {len(scenario.frames)} frames, {len(scenario.operations)} operations")


if __name__ == "__main__":
    main()
