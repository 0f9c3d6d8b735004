# -----------------------------------------------------------------------------
# afc_model.py : bit-accurate frame model of the feedback canceller
# -----------------------------------------------------------------------------

import math

import numpy as np


# =============================================================================
# Sizes and constants
# =============================================================================

MICROPHONES      = 4
HISTORY_SAMPLES  = 2048
PARTITION_TAPS   = 128
POWER_PERIOD     = 32
HILBERT_CENTRE   = 31
HILBERT_LENGTH   = 63
NCO_UNIT         = 8389
SHIFT_MINIMUM    = 32
SHIFT_MAXIMUM    = 192
ENERGY_LIMIT     = (1 << 40) - 1
PHASE_MASK       = (1 << 32) - 1

SAMPLE_MINIMUM   = -(1 << 23)
SAMPLE_MAXIMUM   = (1 << 23) - 1
COEF_MINIMUM     = -(1 << 31)
COEF_MAXIMUM     = (1 << 31) - 1
ANF_STATE_BITS   = 34

# H(m) for odd m = 1 to 31
HILBERT = {
    1: 83258,  3: 27263,  5: 15782,  7: 10676,
    9: 7712,   11: 5741,  13: 4323,  15: 3255,
    17: 2429,  19: 1785,  21: 1284,  23: 900,
    25: 616,   27: 415,   29: 287,   31: 221,
}

# Quarter-wave sine ROM, T(j) for j = 0 to 255
SINE_TABLE = tuple(
    int(math.floor((2**17 - 1) * math.sin((2 * j + 1) * math.pi / 1024) + 0.5))
    for j in range(256)
)


# =============================================================================
# Register map
# =============================================================================

ADDR_ID          = 0x00
ADDR_CTRL        = 0x01
ADDR_STATUS      = 0x02
ADDR_IRQ_EN      = 0x03
ADDR_OVERRUNS    = 0x04
ADDR_FRAME_LAST  = 0x05
ADDR_FRAME_MAX   = 0x06
ADDR_HOWL_STATE  = 0x07
ADDR_MU0         = 0x08
ADDR_DELTA       = 0x0C
ADDR_SHIFT       = 0x0D
ADDR_HOWL_ON     = 0x0E
ADDR_HOWL_OFF    = 0x0F
ADDR_HOWL_STEP   = 0x10
ADDR_ANF_RHO     = 0x11
ADDR_ANF_COEF    = 0x12
ADDR_NOTCH0_C    = 0x14

ID_VERSION       = 2

CTRL_CORE_RST    = 1 << 0
CTRL_TDM_RST     = 1 << 1
CTRL_HOWL_EN     = 1 << 2
CTRL_SHIFT_EN    = 1 << 3
CTRL_NOTCH_SHIFT = 4
CTRL_IRQ_POL     = 1 << 8

STATUS_HOWL_ENGAGE  = 1 << 0
STATUS_HOWL_RELEASE = 1 << 1
STATUS_OVERRUN      = 1 << 2
STATUS_SATURATED    = 1 << 3
STATUS_MASK         = 0xF

# Writable registers: address, mask, reset value
WRITABLE = {
    ADDR_CTRL:            (0x0000_01FE, 0x0000_000C),
    ADDR_IRQ_EN:          (0x0000_000F, 0x0000_0000),
    ADDR_MU0 + 0:         (0x0000_FFFF, 0x0000_0CCD),
    ADDR_MU0 + 1:         (0x0000_FFFF, 0x0000_0CCD),
    ADDR_MU0 + 2:         (0x0000_FFFF, 0x0000_0CCD),
    ADDR_MU0 + 3:         (0x0000_FFFF, 0x0000_0CCD),
    ADDR_DELTA:           (0xFFFF_FFFF, 0x0002_0000),
    ADDR_SHIFT:           (0x0000_00FF, 0x0000_0050),
    ADDR_HOWL_ON:         (0x00FF_FFFF, 0x0020_0000),
    ADDR_HOWL_OFF:        (0x00FF_FFFF, 0x0008_0000),
    ADDR_HOWL_STEP:       (0x0000_00FF, 0x0000_0010),
    ADDR_ANF_RHO:         (0x0000_FFFF, 0x0000_F852),
    ADDR_NOTCH0_C + 0:    (0x0003_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 1:    (0x0000_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 2:    (0x0003_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 3:    (0x0000_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 4:    (0x0003_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 5:    (0x0000_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 6:    (0x0003_FFFF, 0x0000_0000),
    ADDR_NOTCH0_C + 7:    (0x0000_FFFF, 0x0000_F852),
}


# =============================================================================
# Rounding and saturation
# =============================================================================

def rsh(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat24(value):
    return sat(value, 24)


def sat32(value):
    return sat(value, 32)


def sat34(value):
    return sat(value, ANF_STATE_BITS)


def clamps24(value):
    return not SAMPLE_MINIMUM <= value <= SAMPLE_MAXIMUM


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def slot_word(sample):
    return (sample & 0xFF_FFFF) << 8


def slot_sample(word):
    return signed(word >> 8, 24)


# =============================================================================
# Reciprocal of a normalizer
# =============================================================================

def reciprocal(normalizer):
    exponent = normalizer.bit_length() - 1
    if exponent <= 15:
        mantissa = normalizer << (15 - exponent)
    else:
        mantissa = normalizer >> (exponent - 15)
    return min((1 << 31) // mantissa, 65535), exponent


# =============================================================================
# Notch bank
# =============================================================================

class NotchBank:

    def __init__(self):
        self.clear()

    def clear(self):
        # v1, v2, u1, u2 of each notch
        self.state = [[0, 0, 0, 0] for _ in range(4)]

    def process(self, sample, enables, coefficients, radii):
        value = sample
        for notch in range(4):
            state = self.state[notch]
            if not enables[notch]:
                state[:] = [0, 0, 0, 0]
                continue
            c = coefficients[notch]
            rho = radii[notch]
            v1, v2, u1, u2 = state

            a1 = rsh(rho * c, 16)
            a2 = rsh(rho * rho, 16)
            acc = (value << 16) + c * v1 + (v2 << 16) - a1 * u1 - a2 * u2
            result = sat24(rsh(acc, 16))

            state[:] = [value, v1, result, u1]
            value = result
        return value


# =============================================================================
# Hilbert filter, NCO and mixer
# =============================================================================

def nco_sine(index):
    quadrant = index >> 8
    position = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[position]
    if quadrant == 1:
        return SINE_TABLE[255 - position]
    if quadrant == 2:
        return -SINE_TABLE[position]
    return -SINE_TABLE[255 - position]


def nco_cosine(index):
    return nco_sine((index + 256) & 0x3FF)


class Shifter:

    def __init__(self):
        self.clear()

    def clear(self):
        # line[j] is v(j), line[0] the newest input
        self.line = [0] * HILBERT_LENGTH
        self.phase = 0
        self.clamped = False

    def quadrature(self):
        line = self.line
        total = 0
        for m, coefficient in HILBERT.items():
            total += coefficient * (line[HILBERT_CENTRE + m] - line[HILBERT_CENTRE - m])
        return sat24(rsh(total, 17))

    def process(self, sample, enabled, setting):
        self.line.pop()
        self.line.insert(0, sample)
        in_phase = self.line[HILBERT_CENTRE]
        self.clamped = False
        if not enabled:
            return in_phase

        quadrature = self.quadrature()
        index = self.phase >> 22
        mixed = rsh(in_phase * nco_cosine(index) - quadrature * nco_sine(index), 17)
        self.clamped = clamps24(mixed)
        result = sat24(mixed)

        increment = min(max(setting, SHIFT_MINIMUM), SHIFT_MAXIMUM) * NCO_UNIT
        self.phase = (self.phase + increment) & PHASE_MASK
        return result


# =============================================================================
# Howling detector
# =============================================================================

class HowlDetector:

    def __init__(self):
        self.clear()

    def clear(self):
        self.coefficient = 0
        self.q1 = 0
        self.q2 = 0
        self.level = 0
        self.engaged = False
        self.frozen = 0

    def update(self, sample, errors, enabled, step, radius, level_on, level_off):

        # adaptive notch
        a = self.coefficient
        b1 = rsh(radius * a, 16)
        b2 = rsh(radius * radius, 16)
        q0 = sat34(sample - rsh(b1 * self.q1 + b2 * self.q2, 16))
        output = sat24(q0 + rsh(a * self.q1, 16) + self.q2)

        # sign-sign update
        if enabled and not self.engaged:
            a -= step * sign(output) * sign(self.q1)
            self.coefficient = sat(a, 18)
        self.q2 = self.q1
        self.q1 = q0

        if not enabled:
            self.engaged = False
            return False, False

        # residual level
        residual = max(abs(error) for error in errors)
        self.level = max(residual, self.level - (self.level >> 7))

        # engage and release
        if not self.engaged and self.level > level_on:
            self.engaged = True
            self.frozen = self.coefficient
            return True, False
        if self.engaged and self.level < level_off:
            self.engaged = False
            return False, True
        return False, False


# =============================================================================
# Step unit
# =============================================================================

class StepUnit:

    def __init__(self, partitions):
        self.partitions = partitions
        self.clear(0)

    def clear(self, delta):
        self.powers_in_use = [0] * self.partitions
        self.powers_pending = [0] * self.partitions
        self.reciprocals_in_use = self.reciprocals(self.powers_in_use, delta)
        self.reciprocals_pending = list(self.reciprocals_in_use)
        self.load_divisors()
        self.energy_in_use = 0
        self.energy_pending = 0
        self.held = False

    def normalizers(self, powers, delta):
        result = [2 * powers[0] + delta]
        for p in range(1, self.partitions):
            result.append(powers[p] + powers[p - 1] + delta)
        return [value if value else 1 for value in result]

    def reciprocals(self, powers, delta):
        return [reciprocal(value) for value in self.normalizers(powers, delta)]

    def hold(self, delta):
        return self.energy_in_use > self.powers_in_use[0] + delta

    def begin_sweep(self, sweep, delta):
        # divider in the frame after a power sweep
        if sweep % POWER_PERIOD == 1:
            self.reciprocals_pending = self.reciprocals(self.powers_pending, delta)

        # new set into use
        if sweep >= 2 and sweep % POWER_PERIOD == 2:
            self.powers_in_use = list(self.powers_pending)
            self.reciprocals_in_use = list(self.reciprocals_pending)
            self.energy_in_use = self.energy_pending
            self.load_divisors()

        self.held = self.hold(delta)

    def load_divisors(self):
        self.mantissas = np.array([value[0] for value in self.reciprocals_in_use], dtype=np.int64)
        self.shifts = np.array([value[1] + 5 for value in self.reciprocals_in_use], dtype=np.int64)
        self.roundings = np.int64(1) << (self.shifts - 1)

    def step_factors(self, errors, step_sizes):
        # g(model, partition), products of 56 bits
        scaled = np.array([mu * error for mu, error in zip(step_sizes, errors)], dtype=np.int64)
        factors = scaled[:, None] * self.mantissas
        factors += self.roundings
        factors >>= self.shifts
        np.maximum(factors, SAMPLE_MINIMUM, out=factors)
        np.minimum(factors, SAMPLE_MAXIMUM, out=factors)
        if self.held:
            factors[:, 0] = 0
        return factors

    def power_sweep(self, update_samples):
        self.energy_pending = 0
        scaled = update_samples[: self.partitions * PARTITION_TAPS] >> 8
        squares = (scaled * scaled).reshape(self.partitions, PARTITION_TAPS)
        self.powers_pending = [int(value) for value in squares.sum(axis=1)]

    def end_sweep(self, sample):
        energy = (sample >> 8) ** 2
        self.energy_in_use = min(self.energy_in_use + energy, ENERGY_LIMIT)
        self.energy_pending = min(self.energy_pending + energy, ENERGY_LIMIT)


# =============================================================================
# Canceller lanes
# =============================================================================

class LaneBank:

    def __init__(self, taps):
        self.taps = taps
        self.clear()

    def clear(self):
        self.weights = np.zeros((MICROPHONES, self.taps), dtype=np.int64)
        self.history = np.zeros(HISTORY_SAMPLES, dtype=np.int64)
        self.outputs = [0] * MICROPHONES

    def samples(self, newest):
        # h(0) to h(2048)
        result = np.empty(HISTORY_SAMPLES + 1, dtype=np.int64)
        result[0] = newest
        result[1:] = self.history
        return result

    def sweep(self, samples, factors):
        taps = self.taps
        filter_samples = samples[:taps]
        update_samples = samples[1 : taps + 1] >> 8

        # update
        weights = np.repeat(factors, PARTITION_TAPS, axis=1)
        weights *= update_samples
        weights += 8
        weights >>= 4
        weights += self.weights
        np.maximum(weights, COEF_MINIMUM, out=weights)
        np.minimum(weights, COEF_MAXIMUM, out=weights)
        self.weights = weights

        # filter
        accumulators = ((weights >> 14) * filter_samples).sum(axis=1)
        self.outputs = [sat24(rsh(int(value), 17)) for value in accumulators]

    def write_history(self, newest):
        self.history[1:] = self.history[:-1]
        self.history[0] = newest


# =============================================================================
# Chip
# =============================================================================

class AfcChip:

    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.taps = HISTORY_SAMPLES * lanes // MICROPHONES
        self.partitions = self.taps // PARTITION_TAPS

        self.registers = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.status = 0
        self.overruns = 0
        self.bypass = False

        self.notches = NotchBank()
        self.shifter = Shifter()
        self.detector = HowlDetector()
        self.step_unit = StepUnit(self.partitions)
        self.lane_bank = LaneBank(self.taps)
        self.clear()

    # -------------------------------------------------------------------------
    # Datapath clear
    # -------------------------------------------------------------------------

    def clear(self):
        self.notches.clear()
        self.shifter.clear()
        self.detector.clear()
        self.step_unit.clear(self.registers[ADDR_DELTA])
        self.lane_bank.clear()
        self.sweep_index = 0
        self.last_group = (0, 0, 0, 0, 0)
        self.clamped = (False,) * 5

    def core_reset(self):
        self.clear()

    def set_bypass(self, level):
        level = bool(level)
        if level != self.bypass:
            self.clear()
        self.bypass = level

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def write(self, address, value):
        if not 0 <= address < 128:
            raise ValueError("address out of range")
        value &= 0xFFFF_FFFF

        if address in WRITABLE:
            mask, _ = WRITABLE[address]
            self.registers[address] = value & mask
            if address == ADDR_CTRL and value & CTRL_CORE_RST:
                self.core_reset()
        elif address == ADDR_STATUS:
            self.status &= ~value & STATUS_MASK
        elif address == ADDR_OVERRUNS:
            self.overruns = 0

    def read(self, address):
        if not 0 <= address < 128:
            raise ValueError("address out of range")
        if address in WRITABLE:
            return self.registers[address]
        if address == ADDR_ID:
            return 0xAFC0_0100 | ID_VERSION << 4 | self.lanes
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_OVERRUNS:
            return self.overruns
        if address == ADDR_HOWL_STATE:
            engaged = 1 << 31 if self.detector.engaged else 0
            return engaged | (self.detector.frozen & 0x3_FFFF)
        if address == ADDR_ANF_COEF:
            return self.detector.coefficient & 0xFFFF_FFFF

        # FRAME_LAST and FRAME_MAX count RTL cycles and read 0 here
        return 0

    @property
    def transmit_words(self):
        # slots 0 to 7 of tdm_mic_out and tdm_dac_out
        microphones = [slot_word(value) for value in self.last_group[:4]] + [0] * 4
        dac = [slot_word(self.last_group[4])] + [0] * 7
        return microphones, dac

    @property
    def irq(self):
        request = bool(self.status & self.registers[ADDR_IRQ_EN])
        return request != bool(self.registers[ADDR_CTRL] & CTRL_IRQ_POL)

    def register_signed(self, address, bits):
        return signed(self.registers[address], bits)

    # -------------------------------------------------------------------------
    # Frame processing
    # -------------------------------------------------------------------------

    def overrun(self):
        if self.bypass:
            return
        self.overruns = min(self.overruns + 1, 0xFFFF)
        self.status |= STATUS_OVERRUN

    def forward_path(self, feed):
        control = self.registers[ADDR_CTRL]
        enables = [bool(control >> (CTRL_NOTCH_SHIFT + n) & 1) for n in range(4)]
        coefficients = [self.register_signed(ADDR_NOTCH0_C + 2 * n, 18) for n in range(4)]
        radii = [self.registers[ADDR_NOTCH0_C + 2 * n + 1] for n in range(4)]

        # detector owns notch 3
        if control & CTRL_HOWL_EN:
            enables[3] = self.detector.engaged
            coefficients[3] = self.detector.frozen

        notched = self.notches.process(feed, enables, coefficients, radii)
        return self.shifter.process(notched, bool(control & CTRL_SHIFT_EN), self.registers[ADDR_SHIFT])

    def frame(self, microphones, feed):
        microphones = [int(value) for value in microphones]
        feed = int(feed)
        for value in microphones + [feed]:
            if not SAMPLE_MINIMUM <= value <= SAMPLE_MAXIMUM:
                raise ValueError("sample out of 24-bit range")

        if self.bypass:
            self.last_group = tuple(microphones) + (feed,)
            self.clamped = (False,) * 5
            return self.last_group

        registers = self.registers
        control = registers[ADDR_CTRL]
        delta = registers[ADDR_DELTA]

        # errors
        differences = [d - y for d, y in zip(microphones, self.lane_bank.outputs)]
        errors = [sat24(value) for value in differences]

        # forward path
        newest = self.forward_path(feed)

        # a clamped word in the group sets SATURATED at its handover
        self.clamped = tuple(clamps24(value) for value in differences) + (self.shifter.clamped,)
        if any(self.clamped):
            self.status |= STATUS_SATURATED

        # detector
        engage, release = self.detector.update(
            newest,
            errors,
            bool(control & CTRL_HOWL_EN),
            registers[ADDR_HOWL_STEP],
            registers[ADDR_ANF_RHO],
            registers[ADDR_HOWL_ON],
            registers[ADDR_HOWL_OFF],
        )
        if engage:
            self.status |= STATUS_HOWL_ENGAGE
        if release:
            self.status |= STATUS_HOWL_RELEASE

        # step factors
        self.step_unit.begin_sweep(self.sweep_index, delta)
        step_sizes = [registers[ADDR_MU0 + m] for m in range(MICROPHONES)]
        factors = self.step_unit.step_factors(errors, step_sizes)

        # sweep
        samples = self.lane_bank.samples(newest)
        if self.sweep_index % POWER_PERIOD == 0:
            self.step_unit.power_sweep(samples[1:])
        self.lane_bank.sweep(samples, factors)

        # history write
        self.lane_bank.write_history(newest)
        self.step_unit.end_sweep(newest)
        self.sweep_index += 1

        self.last_group = tuple(errors) + (newest,)
        return self.last_group

    # -------------------------------------------------------------------------
    # State views
    # -------------------------------------------------------------------------

    @property
    def coefficients(self):
        view = self.lane_bank.weights.view()
        view.flags.writeable = False
        return view

    def lane_words(self, lane):
        # SRAM A then SRAM B
        if self.lanes == 4:
            words = self.lane_bank.weights[lane]
        else:
            words = self.lane_bank.weights[2 * lane : 2 * lane + 2].reshape(-1)
        return words.copy()

    @property
    def history(self):
        view = self.lane_bank.history.view()
        view.flags.writeable = False
        return view

    @property
    def filter_outputs(self):
        return tuple(self.lane_bank.outputs)

    @property
    def powers_in_use(self):
        return tuple(self.step_unit.powers_in_use)

    @property
    def reciprocals_in_use(self):
        return tuple(self.step_unit.reciprocals_in_use)

    @property
    def partition_zero_held(self):
        return self.step_unit.held

    @property
    def detector_state(self):
        detector = self.detector
        return {
            "coefficient": detector.coefficient,
            "level": detector.level,
            "engaged": detector.engaged,
            "frozen": detector.frozen,
            "q1": detector.q1,
            "q2": detector.q2,
        }

    @property
    def nco_phase(self):
        return self.shifter.phase
