# =============================================================================
# stimulus.py -- fiber scenes and per-fiber line tracks
# =============================================================================

import math

import numpy as np

from . import cordic
from .fiber import product

SAMPLE_MAX = 8191
SAMPLE_MIN = -8192
TURN = 2 * math.pi


def pack_sample(i, q):
    return (i & 0x3FFF) | ((q & 0x3FFF) << 14)


def pack_beat(lane0, lane1):
    return pack_sample(*lane0) | (pack_sample(*lane1) << 28)


# -----------------------------------------------------------------------------
# Backscatter scene of one fiber
# -----------------------------------------------------------------------------

class Scene:
    """Complex samples of a fiber whose phase moves from pulse to pulse.

    The phase of sample n in pulse k is a fixed speckle phase plus the
    integral over position of a strain rate. The rate has a drift part,
    which grows by the same step every pulse, and a vibration part.
    drift and vibration are given in turns per pulse over one gauge.
    """

    def __init__(self, seed, amplitude=5000, noise=0.02, drift=0.2, vibration=0.15,
                 period=7.0, extremes=0.002, positions=8192):
        self.random = np.random.default_rng(seed)
        self.noise = noise
        self.extremes = extremes
        self.period = period
        count = positions

        self.speckle = self.random.uniform(0, TURN, count)
        fading = np.abs(self.random.normal(size=count) + 1j * self.random.normal(size=count))
        self.amplitude = np.clip(amplitude * (0.35 + 0.65 * fading / 1.25), 0, 1.35 * amplitude)

        position = np.arange(count)
        waves = np.zeros(count)
        for _ in range(4):
            length = self.random.uniform(60, 900)
            waves += self.random.uniform(-1, 1) * np.sin(TURN * position / length + self.random.uniform(0, TURN))
        self.drift = drift * np.clip(waves / 2.0, -1, 1)
        self.vibration = vibration * np.sin(TURN * position / self.random.uniform(150, 500))
        self.shift = self.random.uniform(0, TURN, count)

    def samples(self, pulse, count, gauge=1):
        if count > len(self.speckle):
            raise ValueError("a pulse of %d samples is longer than the scene" % count)
        rate = self.drift[:count] * pulse
        rate = rate + self.vibration[:count] * np.sin(TURN * pulse / self.period + self.shift[:count])
        phase = self.speckle[:count] + np.cumsum(rate) * TURN / gauge

        value = self.amplitude[:count] * np.exp(1j * phase)
        sigma = self.noise * self.amplitude[:count]
        value = value + sigma * (self.random.normal(size=count) + 1j * self.random.normal(size=count))
        i = np.clip(np.rint(value.real), SAMPLE_MIN, SAMPLE_MAX).astype(int)
        q = np.clip(np.rint(value.imag), SAMPLE_MIN, SAMPLE_MAX).astype(int)

        result = list(zip(i.tolist(), q.tolist()))
        corners = [(SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MIN), (SAMPLE_MIN, SAMPLE_MAX),
                   (SAMPLE_MAX, SAMPLE_MAX), (0, 0), (SAMPLE_MIN, 0), (0, SAMPLE_MIN)]
        for n in np.nonzero(self.random.random(count) < self.extremes)[0]:
            result[n] = corners[int(self.random.integers(len(corners)))]
        return result


def exact_sample(delayed, target, radius=6000, reach=6, closest=False):
    """A sample whose product with delayed has the phase target.

    Some phases are never produced by the arctangent, because its angle is a
    sum of fixed steps. With closest set the nearest phase found is taken
    instead of failing.
    """
    angle = math.atan2(delayed[1], delayed[0]) + target * TURN / 65536
    centre_i = int(round(radius * math.cos(angle)))
    centre_q = int(round(radius * math.sin(angle)))
    best = None
    for di in range(-reach, reach + 1):
        for dq in range(-reach, reach + 1):
            sample = (centre_i + di, centre_q + dq)
            error = abs(((cordic.phase(*product(sample, delayed)) - target + 0x8000) & 0xFFFF) - 0x8000)
            score = (error, di * di + dq * dq)
            if best is None or score < best[0]:
                best = (score, sample)
    if best[0][0] and not closest:
        raise ValueError("no sample hits phase 0x%04x" % target)
    return best[1]


def reachable(target):
    """Whether the arctangent gives target from samples in several directions."""
    for delayed in ((6000, 0), (0, 6000), (-4000, -4100), (3000, -5000)):
        try:
            exact_sample(delayed, target)
        except ValueError:
            return False
    return True


# -----------------------------------------------------------------------------
# Line track of one fiber
# -----------------------------------------------------------------------------

class Track:
    """The lines (valid, pulse, iq) of one fiber, built in order."""

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.lines = []
        self.pulses = 0

    def __len__(self):
        return len(self.lines)

    def _junk(self):
        return int(self.random.integers(0, 1 << 56, dtype=np.uint64))

    def idle(self, count, flags=0.1):
        """Lines with valid low, carrying junk and an occasional pulse flag."""
        for _ in range(count):
            self.lines.append((0, int(self.random.random() < flags), self._junk()))

    def until(self, line, flags=0.1):
        if line < len(self.lines):
            raise ValueError("track is already at line %d, past %d" % (len(self.lines), line))
        self.idle(line - len(self.lines), flags)

    def beats(self, samples, first_flag=False, gaps=0.0, longest_gap=4, flags_at=(), gap_before=()):
        """Valid beats carrying samples in order, with random valid gaps."""
        for beat in range(len(samples) // 2):
            if beat in gap_before:
                self.idle(gap_before[beat])
            elif beat > 0 and gaps and self.random.random() < gaps:
                self.idle(int(self.random.integers(1, longest_gap + 1)))
            flag = (beat == 0 and first_flag) or beat in flags_at
            self.lines.append((1, int(flag), pack_beat(samples[2 * beat], samples[2 * beat + 1])))

    def pulse(self, scene, beats, gauge=1, adjust=None, **options):
        """One pulse of the scene, started by a flag on its first beat."""
        samples = scene.samples(self.pulses, 2 * beats, gauge)
        if adjust is not None:
            samples = adjust(self.pulses, samples)
        self.pulses += 1
        self.beats(samples, first_flag=True, **options)
        return samples

    def unflagged(self, scene, beats, gauge=1):
        """Valid beats without a flag, as before the first pulse after a reset."""
        self.beats(scene.samples(self.pulses, 2 * beats, gauge))
