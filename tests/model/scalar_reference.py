# -----------------------------------------------------------------------------
# scalar_reference.py : per-tap integer re-derivation of the frame processing
# -----------------------------------------------------------------------------

import math

LIMIT_40 = (1 << 40) - 1


def round_shift(value, shift):
    return (value + 2 ** (shift - 1)) // 2 ** shift


def clamp(value, bits):
    return max(-(2 ** (bits - 1)), min(2 ** (bits - 1) - 1, value))


def hilbert_coefficient(m):
    if m % 2 == 0:
        return 0
    magnitude = abs(m)
    value = 2**17 * 2 / (math.pi * magnitude) * (0.54 + 0.46 * math.cos(math.pi * magnitude / 32))
    return int(round(value)) * (1 if m > 0 else -1)


def sine_entry(j):
    return int(round((2**17 - 1) * math.sin((2 * j + 1) * math.pi / 1024)))


SINE = [sine_entry(j) for j in range(256)]


def table_sine(index):
    quadrant, position = divmod(index, 256)
    magnitude = SINE[position] if quadrant % 2 == 0 else SINE[255 - position]
    return magnitude if quadrant < 2 else -magnitude


def normalizer_reciprocal(q):
    n = 0
    while 2 ** (n + 1) <= q:
        n += 1
    m = (q * 2**15) // 2**n
    return min(2**31 // m, 65535), n


class ScalarReference:

    def __init__(self, lanes=4, mu=(0x0CCD,) * 4, delta=0x20000, shift=0x50, shift_enable=True,
                 howl_enable=True, notch_enable=(False,) * 4, notch_c=(0,) * 4,
                 notch_rho=(0, 0, 0, 0xF852), howl_on=0x200000, howl_off=0x080000,
                 howl_step=16, anf_rho=0xF852, initial_delta=None):
        self.taps = 2048 if lanes == 4 else 1024
        self.partitions = self.taps // 128
        self.mu = list(mu)
        self.delta = delta
        self.initial_delta = delta if initial_delta is None else initial_delta
        self.shift = shift
        self.shift_enable = shift_enable
        self.howl_enable = howl_enable
        self.notch_enable = list(notch_enable)
        self.notch_c = list(notch_c)
        self.notch_rho = list(notch_rho)
        self.howl_on = howl_on
        self.howl_off = howl_off
        self.howl_step = howl_step
        self.anf_rho = anf_rho

        self.dac = []
        self.weights = [[0] * self.taps for _ in range(4)]
        self.outputs = [0] * 4
        self.power_sets = {}
        self.notch_inputs = [[] for _ in range(4)]
        self.notch_outputs = [[] for _ in range(4)]
        self.hilbert_inputs = []
        self.phase = 0
        self.anf = 0
        self.anf_history = [0, 0]
        self.level = 0
        self.engaged = False
        self.frozen = 0
        self.status = 0
        self.mixer_clamped = False
        self.held = []
        self.factors = []

    # notch n with its own input and output lists
    def notch(self, n, value, enabled, c, rho):
        inputs = self.notch_inputs[n]
        outputs = self.notch_outputs[n]
        if not enabled:
            inputs.clear()
            outputs.clear()
            return value
        v1 = inputs[-1] if len(inputs) > 0 else 0
        v2 = inputs[-2] if len(inputs) > 1 else 0
        u1 = outputs[-1] if len(outputs) > 0 else 0
        u2 = outputs[-2] if len(outputs) > 1 else 0
        a1 = round_shift(rho * c, 16)
        a2 = round_shift(rho * rho, 16)
        total = value * 2**16 + c * v1 + v2 * 2**16 - a1 * u1 - a2 * u2
        result = clamp(round_shift(total, 16), 24)
        inputs.append(value)
        outputs.append(result)
        return result

    def forward(self, feed):
        value = feed
        for n in range(4):
            enabled = self.notch_enable[n]
            c = self.notch_c[n]
            if n == 3 and self.howl_enable:
                enabled = self.engaged
                c = self.frozen
            value = self.notch(n, value, enabled, c, self.notch_rho[n])

        self.hilbert_inputs.append(value)
        line = self.hilbert_inputs

        def v(j):
            return line[-1 - j] if j < len(line) else 0

        in_phase = v(31)
        self.mixer_clamped = False
        if not self.shift_enable:
            return in_phase
        total = sum(hilbert_coefficient(m) * v(31 + m) for m in range(-31, 32))
        quadrature = clamp(round_shift(total, 17), 24)
        index = self.phase // 2**22
        sine = table_sine(index)
        cosine = table_sine((index + 256) % 1024)
        mixed = round_shift(in_phase * cosine - quadrature * sine, 17)
        result = clamp(mixed, 24)
        self.mixer_clamped = result != mixed
        setting = max(32, min(192, self.shift))
        self.phase = (self.phase + setting * 8389) % 2**32
        return result

    def detect(self, sample, errors):
        a = self.anf
        q1, q2 = self.anf_history
        b1 = round_shift(self.anf_rho * a, 16)
        b2 = round_shift(self.anf_rho * self.anf_rho, 16)
        q0 = clamp(sample - round_shift(b1 * q1 + b2 * q2, 16), 34)
        output = clamp(q0 + round_shift(a * q1, 16) + q2, 24)
        if self.howl_enable and not self.engaged:
            direction = (output > 0) - (output < 0)
            direction *= (q1 > 0) - (q1 < 0)
            self.anf = clamp(a - self.howl_step * direction, 18)
        self.anf_history = [q0, q1]
        if not self.howl_enable:
            self.engaged = False
            return
        self.level = max(max(abs(e) for e in errors), self.level - self.level // 128)
        if not self.engaged and self.level > self.howl_on:
            self.engaged = True
            self.frozen = self.anf
            self.status |= 1
        elif self.engaged and self.level < self.howl_off:
            self.engaged = False
            self.status |= 2

    def frame(self, microphones, feed):
        t = len(self.dac)
        errors = [clamp(d - y, 24) for d, y in zip(microphones, self.outputs)]
        newest = self.forward(feed)
        if self.mixer_clamped or any(e != d - y for e, d, y in zip(errors, microphones, self.outputs)):
            self.status |= 8
        self.detect(newest, errors)
        self.dac.append(newest)

        def h(j):
            return self.dac[t - j] if t - j >= 0 else 0

        # set in use and energy since its power sweep
        if t >= 2:
            source = 32 * ((t - 2) // 32)
            powers = self.power_sets[source]
        else:
            source = 0
            powers = [0] * self.partitions
        energy = min(sum((self.dac[j] // 256) ** 2 for j in range(source, t)), LIMIT_40)
        held = energy > powers[0] + self.delta
        self.held.append(held)

        if t % 32 == 0:
            self.power_sets[t] = [
                sum((h(k + 1) // 256) ** 2 for k in range(128 * p, 128 * p + 128))
                for p in range(self.partitions)
            ]

        # zero set before sweep 2 divided at the clear
        delta = self.delta if t >= 2 else self.initial_delta
        divisors = []
        for p in range(self.partitions):
            if p == 0:
                q = 2 * powers[0] + delta
            else:
                q = powers[p] + powers[p - 1] + delta
            divisors.append(normalizer_reciprocal(q if q != 0 else 1))

        factors = []
        for m in range(4):
            row = []
            for p, (rm, n) in enumerate(divisors):
                g = clamp(round_shift(self.mu[m] * errors[m] * rm, n + 5), 24)
                row.append(0 if (p == 0 and held) else g)
            factors.append(row)
        self.factors.append(factors)

        samples = [h(j) for j in range(self.taps + 1)]
        for m in range(4):
            if not any(factors[m]) and not any(self.weights[m]):
                self.outputs[m] = 0
            else:
                self.outputs[m] = scalar_sweep(self.weights[m], factors[m], samples)

        return tuple(errors) + (newest,)


def scalar_sweep(weights, factors, samples):
    acc = 0
    for k in range(len(weights)):
        xs = samples[k + 1] // 256
        weights[k] = clamp(weights[k] + round_shift(factors[k // 128] * xs, 4), 32)
        acc += (weights[k] // 2**14) * samples[k]
    return clamp(round_shift(acc, 17), 24)
