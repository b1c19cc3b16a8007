# =============================================================================
# fiber.py -- one partition, line by line
# =============================================================================

from collections import namedtuple

from . import cordic
from . import engine

LANES = 2
MIN_PULSE_BEATS = 32
CHANNELS = 2048
BANK_WORDS = 512

Config = namedtuple("Config", "gauge average pairs shift")
RESET_CONFIG = Config(gauge=1, average=1, pairs=1024, shift=4)

Beat = namedtuple("Beat", "pulse phase line")


def split_lane(iq, lane):
    word = (iq >> (28 * lane)) & ((1 << 28) - 1)
    return engine.signed(word, 14), engine.signed(word >> 14, 14)


def product(sample, delayed):
    i1, q1 = sample
    i0, q0 = delayed
    return i1 * i0 + q1 * q0, q1 * i0 - i1 * q0


class Fiber:
    """Datapath and phase engine of one partition, advanced one clk line at a time."""

    def __init__(self, index, depth=engine.BUFFER_DEPTH, trace=None):
        self.index = index
        self.depth = depth
        self.trace = trace

        self.beats_out = []
        self.reset_starts = []
        self.short_pulse_changes = []
        self.pulse_starts = []
        self.violations = []
        self.stale_primed = []
        self.primed_now = set()
        self.max_occupancy = [0] * engine.SLOTS
        self.channel_phases = []

        self.short_pulse = 0
        self.banks = [[None] * BANK_WORDS for _ in range(4)]
        self.homes = [None] * engine.SLOTS
        self._clear(0)

    # -------------------------------------------------------------------------
    # Core reset
    # -------------------------------------------------------------------------

    def _clear(self, line):
        self.in_reset = True
        self.accept_from = None
        self.config = RESET_CONFIG
        self.pending = None
        self.queue = []
        self._set_short_pulse(0, line)

        self.started = False
        self.beats = 0
        self.samples = []
        self.window = None
        self.window_count = 0

        self.mark = 0
        self.mark_start = 0
        self.pulse_id = 0
        self.pair_results = {}

        self.pipes = engine.empty_pipes()
        self.buffers = engine.empty_buffers()
        for bank in self.banks:
            bank[:] = [None] * BANK_WORDS
        self.homes[:] = [None] * engine.SLOTS

    def _set_short_pulse(self, value, line):
        if value != self.short_pulse:
            self.short_pulse = value
            self.short_pulse_changes.append((line, value))

    # -------------------------------------------------------------------------
    # Configuration from the ring
    # -------------------------------------------------------------------------

    def deliver(self, arrival, config):
        """Queues a configuration that reaches the core domain at line arrival."""
        self.queue.append((arrival, config))

    def _take_arrivals(self, line):
        while self.queue and self.queue[0][0] <= line:
            self.pending = self.queue.pop(0)[1]

    # -------------------------------------------------------------------------
    # One clk line
    # -------------------------------------------------------------------------

    def step(self, line, reset, valid, pulse, iq):
        if reset:
            if not self.in_reset:
                self.reset_starts.append(line)
                self._clear(line)
            self.primed_now = set()
            self._schedule(line, [None] * engine.SLOTS)
            return
        if self.in_reset:
            self.in_reset = False
            self.accept_from = line + 2

        self._take_arrivals(line)
        accepted = valid and line >= self.accept_from

        # pulse start and configuration
        start = False
        applied = False
        if accepted and pulse:
            if not self.started or self.beats >= MIN_PULSE_BEATS:
                start = True
                self.pulse_starts.append(line)
                if self.pending is not None:
                    self.config = self.pending
                    self.pending = None
                    applied = True
                    self._set_short_pulse(0, line)
            else:
                self._set_short_pulse(1, line)

        # samples and channels
        completions = []
        if accepted and (self.started or start):
            if start:
                self.started = True
                self.beats = 0
                self.samples = []
                self.window = [0, 0]
                self.window_count = 0
            self.beats += 1
            completions = self._samples(iq)

        self.primed_now = set()
        if start:
            if applied:
                self.mark = 0
            self.mark_start = self.mark
            self.pulse_id += 1
            self.pair_results = {}

        # reads, updates and pairing
        entries = [None] * engine.SLOTS
        for channel, phase in completions:
            bank = engine.bank_of(channel)
            word = self._word(bank, channel)
            if channel >= self.mark_start:
                new_word, result = engine.prime(phase), None
                self.primed_now.add(channel)
            else:
                if word is None:
                    self.violations.append((line, "channel %d read unknown state" % channel))
                    word = 0
                new_word, result = engine.update(word, phase, self.config.shift)
            entries[channel & 1] = (bank, channel, new_word)
            self.channel_phases.append((line, channel, phase))
            self.mark = max(self.mark, channel + 1)
            if result is not None:
                self._pair(channel, result, line)

        self._schedule(line, entries)

    def _samples(self, iq):
        gauge = self.config.gauge
        average = self.config.average
        channels = 2 * self.config.pairs
        completions = []
        for lane in range(LANES):
            sample = split_lane(iq, lane)
            number = len(self.samples)
            self.samples.append(sample)
            delayed = self.samples[number - gauge] if number >= gauge else (0, 0)
            real, imaginary = product(sample, delayed)
            self.window[0] += real
            self.window[1] += imaginary
            self.window_count += 1
            if self.window_count == average:
                channel = number // average
                if channel < channels:
                    completions.append((channel, cordic.phase(*self.window)))
                self.window = [0, 0]
                self.window_count = 0
        return completions

    def _word(self, bank, channel):
        if bank is engine.HOME:
            return self.homes[channel & 1]
        return self.banks[bank][engine.address_of(channel)]

    def _pair(self, channel, result, line):
        self.pair_results[channel] = result
        if channel & 1 and channel - 1 in self.pair_results:
            pair = channel >> 1
            low = self.pair_results[channel - 1] & 0xFFFF
            high = result & 0xFFFF
            self.beats_out.append(Beat(int(pair == 0), (high << 16) | low, line))

    def _schedule(self, line, entries):
        step = engine.schedule_step(self.pipes, self.buffers, entries)
        for bank, channel, word in step.written:
            if bank is engine.HOME:
                self.homes[channel & 1] = word
            else:
                self.banks[bank][engine.address_of(channel)] = word
        # a primed channel does not use its read data, so its stale read is harmless
        for entry in step.stale:
            if entry[1] in self.primed_now:
                self.stale_primed.append((line, entry[1]))
            else:
                self.violations.append((line, "channel %d read with its write pending" % entry[1]))
        for slot, buffer in enumerate(step.buffers):
            self.max_occupancy[slot] = max(self.max_occupancy[slot], len(buffer))
            if len(buffer) > self.depth:
                self.violations.append((line, "slot %d buffer holds %d" % (slot, len(buffer))))
        self.pipes = step.pipes
        self.buffers = step.buffers
        if self.trace is not None:
            self.trace(self, line, step)

    # -------------------------------------------------------------------------
    # Inspection
    # -------------------------------------------------------------------------

    def bank_word(self, bank, address):
        return self.banks[bank][address]

    def home_word(self, slot):
        return self.homes[slot]

    def buffered(self):
        return [[(bank, channel) for bank, channel, _ in buffer] for buffer in self.buffers]
