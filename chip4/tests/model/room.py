# -----------------------------------------------------------------------------
# room.py : synthetic loudspeaker-to-microphone paths for lane tests
# -----------------------------------------------------------------------------

import math

import numpy as np

FULL_SCALE = 2**23


class Room:

    def __init__(self, seed, length=1500, decay=250.0, delay=16, gain=0.5, noise_db=-75.0):
        rng = np.random.default_rng(seed)
        self.length = length
        envelope = np.exp(-np.arange(length) / decay)
        responses = rng.standard_normal((4, length)) * envelope
        responses[:, :delay] = 0.0
        responses *= gain / np.sqrt(np.sum(responses**2, axis=1, keepdims=True))
        self.responses = responses
        self.noise_level = 10 ** (noise_db / 20) * FULL_SCALE
        self.rng = rng
        self.dac = [0.0] * length

    def run(self, chip, feed):
        # d(N) hears the DAC samples x_new(N - 1) and older
        count = len(feed)
        noise = self.rng.standard_normal((count, 4)) * self.noise_level
        microphones = np.zeros((count, 4))
        errors = np.zeros((count, 4))
        for n in range(count):
            recent = np.array(self.dac[-1 : -self.length - 1 : -1])
            values = np.round(self.responses @ recent + noise[n])
            group = chip.frame([int(v) for v in values], int(feed[n]))
            self.dac.append(float(group[4]))
            microphones[n] = values
            errors[n] = group[:4]
        del self.dac[: -self.length]
        return microphones, errors


def white_feed(seed, count, level_db=-20.0):
    rng = np.random.default_rng(seed)
    values = np.round(rng.standard_normal(count) * 10 ** (level_db / 20) * FULL_SCALE)
    return np.clip(values, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def erle_db(microphones, errors):
    return [
        10 * math.log10(np.sum(microphones[:, m] ** 2) / max(np.sum(errors[:, m] ** 2), 1.0))
        for m in range(microphones.shape[1])
    ]
