"""Test plants and stimulus for the cases and the convergence study."""

import math
import random

from pec_model import pack, unpack

# Windowed-sinc low-pass, flat over |f| < 0.45 fs, as integers
BAND = (-111, 128, -155, 172, -136, 0, 285, -754, 1418, -2256, 3213, -4205, 5131, -5887, 6382,
        58982, 6382, -5887, 5131, -4205, 3213, -2256, 1418, -754, 285, 0, -136, 172, -155, 128, -111)
BAND_GAIN = math.sqrt(sum(tap * tap for tap in BAND))

# Per-component rms of complex noise at a level in dBFS (full scale 2048)
LEVELS = {-3: 1025.22, -12: 363.76, -30: 45.79, -42: 11.5}


def dbfs_rms(dbfs):
    return LEVELS[dbfs]


# Samples use only Python float operations, each rounded on its own, so the
# files come out the same on every machine. Complex values are kept as float
# pairs because a C complex multiply may be fused into FMA on another build.
def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def gaussian(rng):
    """Unit-variance noise from twelve uniforms."""
    total = 0.0
    for _ in range(12):
        total += rng.random()
    return total - 6.0


def complex_noise(seed, count, rms):
    """Band-limited complex noise with the given rms per component, as float pairs."""
    rng = random.Random(seed)
    white = [(gaussian(rng), gaussian(rng)) for _ in range(count + len(BAND))]
    scale = rms / BAND_GAIN
    out = []
    for n in range(count):
        re = im = 0.0
        for k, tap in enumerate(BAND):
            re += tap * white[n + k][0]
            im += tap * white[n + k][1]
        out.append((re * scale, im * scale))
    return out


def quantize12(value):
    return max(-2048, min(2047, int(round(value))))


def to_word(sample):
    return pack(quantize12(sample[0]), quantize12(sample[1]))


def as_pair(value):
    return (float(value.real), float(value.imag)) if isinstance(value, complex) else (float(value), 0.0)


class Plant:
    """Echo and leakage paths of one leg.

    reflections holds (lag, gain) pairs, or (lag, gain, shape) to give a
    reflection its own tap shape. Each reflection is a short echo with that
    shape, starting at its lag. leakage holds the eight complex gains on a.
    Gains may be given as Python complex literals; they are split into float
    pairs before any arithmetic.
    """

    def __init__(self, reflections, leakage, noise_rms=3.0, shape=(1.0, 0.3 - 0.2j)):
        self.reflections = list(reflections)
        self.leakage = [as_pair(gain) for gain in leakage]
        self.noise_rms = noise_rms
        self.shape = shape

    def taps(self):
        out = {}
        for reflection in self.reflections:
            lag, gain = reflection[0], as_pair(reflection[1])
            shape = reflection[2] if len(reflection) > 2 else self.shape
            for j, weight in enumerate(shape):
                if lag + j < 1024:
                    value = cmul(gain, as_pair(weight))
                    old = out.get(lag + j, (0.0, 0.0))
                    out[lag + j] = (old[0] + value[0], old[1] + value[1])
        return sorted(out.items())


def receive(plants, x_words, a_words, seed):
    """d(m) for one leg. plants is a list of (first sample, Plant)."""
    rng = random.Random(seed)
    xs = [unpack(w) for w in x_words]
    adjacent = [unpack(w) for w in a_words]
    schedule = sorted(plants, key=lambda item: item[0])
    out = []
    for m in range(len(xs)):
        while schedule and schedule[0][0] <= m:
            plant = schedule.pop(0)[1]
            taps = plant.taps()
        re = im = 0.0
        for lag, gain in taps:
            if m >= lag:
                value = cmul(gain, xs[m - lag])
                re += value[0]
                im += value[1]
        for j, gain in enumerate(plant.leakage):
            if m >= j:
                value = cmul(gain, adjacent[m - j])
                re += value[0]
                im += value[1]
        re += gaussian(rng) * plant.noise_rms
        im += gaussian(rng) * plant.noise_rms
        out.append(pack(quantize12(re), quantize12(im)))
    return out


LEAKAGE = [
    (0.18 + 0.05j, -0.06 + 0.09j, 0.04 - 0.03j, -0.02 + 0.01j, 0.015, -0.01 + 0.005j, 0.005j, 0.003),
    (-0.12 + 0.10j, 0.08 + 0.02j, -0.03 - 0.04j, 0.02, -0.01 + 0.01j, 0.006j, -0.004, 0.002j),
    (0.05 - 0.15j, 0.07 + 0.05j, 0.02 - 0.02j, -0.03 + 0.01j, 0.01, -0.006j, 0.004 + 0.002j, -0.002),
    (0.2, -0.05 - 0.05j, 0.03 + 0.03j, -0.02, 0.01j, 0.008, -0.004j, 0.002),
]
