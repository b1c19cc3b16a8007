#!/usr/bin/env python3
# =============================================================================
# generate_cases.py -- writes the testbench cases from the model
# =============================================================================

import argparse
import os
import sys

import numpy as np

from das_model import cordic, top
from das_model.fiber import product
from das_model.stimulus import SAMPLE_MAX, SAMPLE_MIN, Scene, Track, exact_sample, reachable

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/generate_cases.py"

RING_SPACING = 60
TRANSFER_LINES = 400
START_RESET_LINES = 6
FIRST_RING_LINE = 30
MAX_CASES = 12
TEST_MODE_BIT = 234
DRAIN_LINES = 64


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:

    def __init__(self, name, about, seed, measure=False):
        self.name = name
        self.about = about
        self.measure = measure
        self.tracks = [Track(1000 * seed + fiber) for fiber in range(top.FIBERS)]
        self.core_resets = []
        self.ring_resets = []
        self.test_modes = []
        self.ring = []
        self.dropped_writes = []
        self.registers = {hop: top.reset_registers(hop) for hop in list(range(top.FIBERS)) + [top.TOP_HOP]}

        # both resets at power-up
        self.core_reset(0, START_RESET_LINES)
        self.ring_reset(0, START_RESET_LINES)

    # ring traffic

    def slot(self, line):
        """The first line from line on that keeps the ring spacing."""
        while any(abs(entry.line - line) < RING_SPACING for entry in self.ring):
            line += 1
        return line

    def write(self, line, hop, address, data):
        line = self.slot(line)
        self.ring.append(top.RingEntry(line, hop, address, data, "w"))
        table = top.register_map(hop)
        if hop <= top.TOP_HOP and address in table:
            self.registers[hop][address] = data & table[address][1]
        return line

    def read(self, line, hop, address):
        line = self.slot(line)
        self.ring.append(top.RingEntry(line, hop, address, None, "r"))
        return line

    def configure(self, line, fiber, gauge=None, average=None, pairs=None, shift=None, force=False):
        """Writes the partition registers that differ from the wanted values.

        Returns the lines of the writes.
        """
        wanted = dict(self.registers[fiber])
        if gauge is not None:
            wanted[0x00] = gauge - 1
        if average is not None:
            wanted[0x01] = average.bit_length() - 1
        if pairs is not None:
            wanted[0x02] = (pairs - 1) & 0xFF
            wanted[0x03] = (pairs - 1) >> 8
        if shift is not None:
            wanted[0x04] = shift
        written = []
        for address in sorted(wanted):
            if force or wanted[address] != self.registers[fiber][address]:
                written.append(self.write(line, fiber, address, wanted[address]))
                line = written[-1] + RING_SPACING
                force = False
        return written

    def reference(self, line, fiber, start, width, enabled=True):
        base = 0x10 + 4 * fiber
        wanted = {base: start & 0xFF, base + 1: start >> 8, base + 2: (0x80 if enabled else 0) | width}
        written = []
        for address in sorted(wanted):
            if wanted[address] != self.registers[top.TOP_HOP][address]:
                written.append(self.write(line, top.TOP_HOP, address, wanted[address]))
                line = written[-1] + RING_SPACING
        return written

    def free_line(self, fiber):
        """The first line at which fiber may start a pulse after every write so far."""
        line = START_RESET_LINES + TRANSFER_LINES
        for entry in self.ring:
            if entry.kind == "w" and entry.hop in (fiber, top.TOP_HOP) \
                    and entry.address in top.register_map(entry.hop):
                line = max(line, entry.line + TRANSFER_LINES)
        return line + 8

    def start_when_free(self, fiber):
        self.tracks[fiber].until(self.free_line(fiber))

    def reconfigure_in_pulse(self, fiber, scene, spread=1, lead=5, tail=10, force=False, **config):
        """A pulse that carries a configuration write and lasts past its transfer."""
        track = self.tracks[fiber]
        start = len(track)
        written = self.configure(start + lead, fiber, force=force, **config)
        end = max(written) + TRANSFER_LINES + tail
        track.pulse(scene, end - start, spread)
        return written

    # resets

    def core_reset(self, line, length):
        self.core_resets.append((line, length))

    def ring_reset(self, line, length):
        self.ring_resets.append((line, length))
        self.registers = {hop: top.reset_registers(hop) for hop in self.registers}

    def test_mode(self, line, length):
        self.test_modes.append((line, length))

    def test_lines(self):
        return {line for start, count in self.test_modes for line in range(start, start + count)}

    def drop_write(self, line, hop, address, data):
        """A write sent while the ring is in reset, which changes nothing."""
        self.ring.append(top.RingEntry(line, hop, address, data, "w"))
        self.dropped_writes.append(line)

    # stimulus

    def lines(self):
        length = max(len(track) for track in self.tracks)
        for track in self.tracks:
            track.until(length)
        core = set()
        for start, count in self.core_resets:
            core.update(range(start, start + count))
        ring = set()
        for start, count in self.ring_resets:
            ring.update(range(start, start + count))
        test = self.test_lines()
        result = []
        for line in range(length):
            fibers = [track.lines[line] for track in self.tracks]
            result.append(top.encode_line(fibers, line in core, line in ring) | (int(line in test) << TEST_MODE_BIT))
        return result


class Parking:
    """Keeps every bank and home register as it stood when test_mode rose.

    The model itself knows no test mode. Called after each line's writes,
    this puts back the banks and home registers of a fiber on every
    test-mode line, so the priming mark and SHORT_PULSE move as usual while
    the state does not.
    """

    def __init__(self, lines):
        self.lines = lines
        self.kept = {}

    def __call__(self, fiber, line, step):
        if line in self.lines:
            banks, homes = self.kept[fiber.index]
            for bank, kept in zip(fiber.banks, banks):
                bank[:] = kept
            fiber.homes[:] = homes
        elif line + 1 in self.lines:
            self.kept[fiber.index] = ([list(bank) for bank in fiber.banks], list(fiber.homes))


def pulses(track, scene, count, beats, gauge=1, **options):
    for _ in range(count):
        track.pulse(scene, beats, gauge, **options)


# -----------------------------------------------------------------------------
# Checks and files
# -----------------------------------------------------------------------------

def check(case, lines, latency):
    problems = []
    outcomes = {timing: top.simulate(lines, case.ring, latency, timing, trace=Parking(case.test_lines()))
                for timing in top.TIMINGS}
    late = outcomes["late"]

    for timing, outcome in outcomes.items():
        for fiber, line, text in outcome.violations:
            problems.append("%s timing, fiber %d, line %d: %s" % (timing, fiber, line, text))

    # the clock crossing must not decide any result or read
    for timing, outcome in outcomes.items():
        for fiber in range(top.FIBERS):
            if outcome.beats[fiber] != late.beats[fiber]:
                index = next(i for i, (a, b) in enumerate(zip(outcome.beats[fiber] + [None],
                                                              late.beats[fiber] + [None])) if a != b)
                problems.append("fiber %d: results depend on transfer timing (%s) from beat %d"
                                % (fiber, timing, index))
        if outcome.reads != late.reads:
            problems.append("ring reads depend on transfer timing (%s)" % timing)

    # ring entry spacing and line range
    entries = sorted(case.ring, key=lambda entry: entry.line)
    for before, after in zip(entries, entries[1:]):
        if after.line - before.line < RING_SPACING:
            problems.append("ring entries at lines %d and %d too close" % (before.line, after.line))
    for entry in entries:
        if entry.line >= len(lines):
            problems.append("ring entry at line %d after the stimulus" % entry.line)

    # pulse starts after configuration writes
    for entry in entries:
        if entry.kind != "w" or entry.line in case.dropped_writes or entry.hop > top.TOP_HOP:
            continue
        if entry.address not in top.register_map(entry.hop):
            continue
        affected = range(top.FIBERS) if entry.hop == top.TOP_HOP else [entry.hop]
        for fiber in affected:
            for start in late.fibers[fiber].pulse_starts:
                if entry.line <= start <= entry.line + TRANSFER_LINES:
                    problems.append("fiber %d: pulse start at line %d within 400 lines of the write at %d"
                                    % (fiber, start, entry.line))

    # ring entries clear of resets, dropped writes well inside one
    for line in case.dropped_writes:
        if not any(start <= line <= start + count - 25 for start, count in case.ring_resets):
            problems.append("dropped write at line %d not inside a ring reset" % line)
    for start, count in case.ring_resets:
        for entry in entries:
            if entry.line not in case.dropped_writes and start - 100 <= entry.line < start + count + 20:
                problems.append("ring entry at line %d too near the ring reset at %d" % (entry.line, start))
    for start, count in case.core_resets[1:]:
        release = start + count
        for entry in entries:
            if entry.kind == "r" and start - 100 <= entry.line < release + 20:
                problems.append("ring read at line %d too near the core reset at %d" % (entry.line, start))

    # STATUS reads clear of SHORT_PULSE changes
    for fiber, line in late.short_pulse_reads:
        for change, _ in late.fibers[fiber].short_pulse_changes:
            if abs(change - line) < 100 and change > START_RESET_LINES:
                problems.append("fiber %d: STATUS read at line %d near a SHORT_PULSE change at %d"
                                % (fiber, line, change))
    problems += check_test_mode(case, lines, late, latency)
    return late, problems


def check_test_mode(case, lines, outcome, latency):
    """Drops the beats of test-mode pulses, which are not defined.

    The testbench judges no beat from the first test-mode line to 64 lines
    after the last, so every other beat must leave outside that window.
    """
    problems = []
    if not case.test_modes:
        return problems
    valid = [line for line, value in enumerate(lines)
             if any(fiber[0] for fiber in top.decode_line(value)[0])]
    core = {line for start, count in case.core_resets for line in range(start, start + count)}
    for start, count in case.test_modes:
        end = start + count
        for change in (start, end):
            early = [line for line in valid if change - DRAIN_LINES <= line < change]
            if early:
                problems.append("sample at line %d within %d lines before test_mode changes at line %d"
                                % (early[-1], DRAIN_LINES, change))
        if core & set(range(start, end + 2)):
            problems.append("core reset while test_mode is high from line %d, whose release the model "
                            "does not take" % start)
        for fiber in range(top.FIBERS):
            kept = []
            for beat in outcome.beats[fiber]:
                leaves = beat.line + latency
                if start <= beat.line < end:
                    if leaves >= end + DRAIN_LINES:
                        problems.append("fiber %d: beat of line %d in test mode leaves at %d, after the window"
                                        % (fiber, beat.line, leaves))
                    continue
                if start <= leaves < end + DRAIN_LINES:
                    problems.append("fiber %d: beat of line %d leaves at %d, inside the test-mode window"
                                    % (fiber, beat.line, leaves))
                kept.append(beat)
            outcome.beats[fiber] = kept
    return problems


def write_files(case, lines, outcome, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for value in lines:
            handle.write("%0*x\n" % (top.LINE_DIGITS, value))

    reads = {(entry.line, entry.hop, entry.address): entry.data for entry in outcome.reads}
    with open(os.path.join(folder, "ring.txt"), "w") as handle:
        for entry in sorted(case.ring, key=lambda entry: entry.line):
            data = entry.data if entry.kind == "w" else reads[(entry.line, entry.hop, entry.address)]
            handle.write("%d %02x %02x %02x %s\n" % (entry.line, entry.hop, entry.address, data, entry.kind))

    for fiber in range(top.FIBERS):
        with open(os.path.join(folder, "expect_f%d.txt" % fiber), "w") as handle:
            for beat in outcome.beats[fiber]:
                handle.write("%d %08x %d\n" % (beat.pulse, beat.phase, beat.line))

    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("lines=%d\n" % len(lines))
        handle.write("measure=%d\n" % int(case.measure))
        handle.write("about=%s\n" % case.about)


def summary(case, lines, outcome):
    beats = [len(outcome.beats[fiber]) for fiber in range(top.FIBERS)]
    occupancy = [max(fiber.max_occupancy) for fiber in outcome.fibers]
    starts = [len(fiber.pulse_starts) for fiber in outcome.fibers]
    primed = [len(fiber.stale_primed) for fiber in outcome.fibers]
    return ("%-16s %5d lines  beats %-24s starts %-16s buffer %s  primed stale %s"
            % (case.name, len(lines), beats, starts, occupancy, primed))


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def full_scale(gauge, seed, first, count):
    """Samples first to first + count - 1 at the corners of the sample range.

    Within a block of 32 samples the corner turns by the same quarter turns
    every gauge samples, so every product of the block points the same way
    at full magnitude and an averaged window reaches 2^30.
    """
    random = np.random.default_rng(seed)
    corners = [(SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MIN)]

    def adjust(_, samples):
        for block in range(first, first + count, 32):
            turn = int(random.integers(4))
            origin = int(random.integers(4))
            for n in range(block, min(block + 32, first + count)):
                samples[n] = corners[(origin + turn * ((n - block) // gauge)) % 4]
        return samples
    return adjust


# Products at M = 1 and G = 1 whose phase turns on the lowest kept bits of x
# in the last CORDIC iterations, as (sample, delayed copy)
EDGE_PRODUCTS = [((-219, -4930), (2, 0)), ((-6043, -6483), (2, 1)), ((1456, -5300), (3, 2)),
                 ((3169, 883), (3, 0)), ((-4936, -4934), (1, 1))]


def edge_products(first):
    """Puts EDGE_PRODUCTS on odd channels from first on, then on even ones."""
    def adjust(_, samples):
        channel = first
        for lane in (1, 0):
            for sample, delayed in EDGE_PRODUCTS:
                if channel % 2 != lane:
                    channel += 1
                samples[channel - 1] = delayed
                samples[channel] = sample
                channel += 2
        return samples
    return adjust


def case_workload():
    case = Case("workload", "M = 1, back-to-back pulses of 1,024 beats after a priming pulse, channels stream",
                seed=1, measure=True)
    scenes = [Scene(11, drift=0.25), Scene(12, drift=0.1, vibration=0.3), Scene(13, amplitude=3000, noise=0.05),
              Scene(14, drift=0.3, vibration=0.05, amplitude=7000)]
    gauges = [1, 4, 9, 32]
    case.configure(FIRST_RING_LINE, 1, gauge=4)
    case.configure(FIRST_RING_LINE, 2, gauge=9, shift=6)
    case.configure(FIRST_RING_LINE, 3, gauge=32, shift=2)

    # samples before the first pulse are dropped
    case.tracks[0].unflagged(scenes[0], 100)
    case.tracks[2].until(200)
    case.tracks[2].unflagged(scenes[2], 80)

    start = max(case.free_line(fiber) for fiber in range(top.FIBERS))
    for fiber, track in enumerate(case.tracks):
        track.until(start)
        pulses(track, scenes[fiber], 3, 1024, gauges[fiber])
    return case


def case_average():
    case = Case("average", "M = 2, 4 and 8 with odd channel counts, changes of M, reference windows, samples "
                "at full scale", seed=2)
    scenes = [Scene(21, drift=0.15), Scene(22, drift=0.3), Scene(23, vibration=0.3), Scene(24, noise=0.1)]
    case.configure(FIRST_RING_LINE, 0, average=2)
    case.configure(FIRST_RING_LINE, 1, average=4)
    case.configure(FIRST_RING_LINE, 2, average=8, gauge=3)
    case.configure(FIRST_RING_LINE, 3, average=2, pairs=37)
    case.reference(FIRST_RING_LINE, 0, start=100, width=3)
    case.reference(FIRST_RING_LINE, 2, start=3, width=2)
    case.reference(FIRST_RING_LINE, 3, start=30, width=2)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # 1,001 channels at M = 2, channel 1,000 alone
    track = case.tracks[0]
    track.pulse(scenes[0], 1001)
    track.pulse(scenes[0], 1001, adjust=full_scale(1, 21, 100, 600))
    track.pulse(scenes[0], 1001)

    # M = 4 with 75 channels, then M = 8 with 33 and 17
    track = case.tracks[1]
    pulses(track, scenes[1], 2, 151)
    case.reconfigure_in_pulse(1, scenes[1], average=8)
    track.pulse(scenes[1], 133)
    track.pulse(scenes[1], 133, adjust=full_scale(1, 22, 8, 250))
    track.pulse(scenes[1], 133)
    pulses(track, scenes[1], 2, 71)

    # M = 8 with 25 channels, then M = 2 with 77, then M = 4 with 31
    track = case.tracks[2]
    track.pulse(scenes[2], 101, 3)
    track.pulse(scenes[2], 101, 3, adjust=full_scale(3, 23, 8, 190))
    case.reconfigure_in_pulse(2, scenes[2], 3, average=2)
    pulses(track, scenes[2], 2, 77, 3)
    case.reconfigure_in_pulse(2, scenes[2], 3, average=4)
    pulses(track, scenes[2], 3, 63, 3)

    # 37 pairs at M = 2: cut at 73 channels, full, and with dropped samples
    track = case.tracks[3]
    for beats in (73, 73, 80, 74, 73, 75, 73):
        track.pulse(scenes[3], beats, adjust=full_scale(1, 24, 4, 140) if beats == 80 else None)
    case.reconfigure_in_pulse(3, scenes[3], average=4)
    pulses(track, scenes[3], 3, 147)
    return case


def case_gauge():
    case = Case("gauge", "G = 1 and G = 32 back to back, zero copies for the first G samples of each pulse",
                seed=3)
    scenes = [Scene(31), Scene(32, drift=0.3), Scene(33, vibration=0.3), Scene(34)]
    case.configure(FIRST_RING_LINE, 0, gauge=32)
    case.configure(FIRST_RING_LINE, 2, gauge=32, average=2)
    case.configure(FIRST_RING_LINE, 3, gauge=16, average=8)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    track = case.tracks[0]
    pulses(track, scenes[0], 4, 64, 32)
    case.reconfigure_in_pulse(0, scenes[0], 32, gauge=1)
    pulses(track, scenes[0], 3, 64, 1)

    track = case.tracks[1]
    pulses(track, scenes[1], 4, 64, 1)
    case.reconfigure_in_pulse(1, scenes[1], 1, gauge=32)
    pulses(track, scenes[1], 3, 64, 32)

    track = case.tracks[2]
    pulses(track, scenes[2], 4, 96, 32)
    case.reconfigure_in_pulse(2, scenes[2], 32, gauge=2, average=1)
    pulses(track, scenes[2], 3, 64, 2)

    # GAUGE keeps its five bits, so 0xFF gives G = 32
    track = case.tracks[3]
    pulses(track, scenes[3], 3, 96, 16)
    line = len(track) + 5
    written = case.write(line, 3, 0x00, 0xFF)
    track.pulse(scenes[3], written + TRANSFER_LINES + 10 - line + 5, 16)
    pulses(track, scenes[3], 3, 96, 32)
    case.read(len(track) - 150, 3, 0x00)
    return case


def case_gaps():
    case = Case("gaps", "random valid gaps at M = 1 and M = 2, pulse starts after gaps, flags while not valid",
                seed=4)
    scenes = [Scene(41), Scene(42, drift=0.3), Scene(43), Scene(44, vibration=0.3)]
    case.configure(FIRST_RING_LINE, 0, pairs=100)
    case.configure(FIRST_RING_LINE, 2, average=2, pairs=64)
    case.configure(FIRST_RING_LINE, 3, average=2, pairs=50)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    track = case.tracks[0]
    for beats in (100, 101, 103, 100, 105, 101, 110, 101, 102, 101, 100, 101, 100, 100, 101, 103):
        track.pulse(scenes[0], beats, gaps=0.2)

    track = case.tracks[1]
    for beats in (300, 301, 300, 333, 300, 301, 300):
        track.pulse(scenes[1], beats, gaps=0.05, longest_gap=2)

    track = case.tracks[2]
    for beats in (128, 129, 131, 128, 130, 129, 128, 140, 129, 128):
        track.pulse(scenes[2], beats, gaps=0.3, longest_gap=5)

    track = case.tracks[3]
    for beats in (101, 100, 103, 99, 100, 101, 100, 102, 101, 100, 103, 100):
        track.pulse(scenes[3], beats, gaps=0.15, gap_before={0: 1})
        track.idle(2, flags=1.0)
    return case


def case_back_to_back():
    case = Case("back_to_back", "1,024 pairs at M = 1, pulses of 625 and 33 beats back to back and with one idle "
                "line, every beat kept, buffered writes at the end of odd pulses, products at the CORDIC's "
                "rounding edge", seed=5)
    scenes = [Scene(51), Scene(52), Scene(53, drift=0.3), Scene(54, vibration=0.3)]
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # one pulse of every fiber carries the edge products on both lanes
    track = case.tracks[0]
    for index in range(4):
        track.pulse(scenes[0], 625, adjust=edge_products(11) if index == 1 else None)
    track = case.tracks[1]
    for index in range(70):
        track.pulse(scenes[1], 33, adjust=edge_products(11) if index == 5 else None)

    track = case.tracks[2]
    for index in range(30):
        track.pulse(scenes[2], 33, adjust=edge_products(11) if index == 3 else None)
        track.idle(1, flags=0)
    for _ in range(2):
        track.pulse(scenes[2], 625)
        track.idle(1, flags=0)

    track = case.tracks[3]
    for index, (beats, idle) in enumerate(((625, 0), (33, 0), (34, 0), (35, 1), (33, 0), (625, 1), (625, 0), (33, 0),
                                           (33, 1), (37, 0))):
        track.pulse(scenes[3], beats, adjust=edge_products(11) if index == 5 else None)
        track.idle(idle, flags=0)

    # A one-line gap two beats before the end of an odd pulse, followed at
    # once by the next pulse. Two due writes in turn find their bank read and
    # wait one cycle each in the buffer.
    begin = max(len(track) for track in case.tracks)
    for fiber, track in enumerate(case.tracks):
        track.until(begin + 3 * fiber)
        for beats in (45, 45, 47):
            track.pulse(scenes[fiber], beats, gap_before={beats - 2: 1})
        pulses(track, scenes[fiber], 2, 47)
    return case


def case_spacing():
    case = Case("spacing", "pulses far apart and back to back with an odd number of channel beats keep every "
                "channel", seed=6)
    scenes = [Scene(61), Scene(62), Scene(63), Scene(64)]
    case.configure(FIRST_RING_LINE, 0, pairs=1)
    case.configure(FIRST_RING_LINE, 1, pairs=1023)
    case.configure(FIRST_RING_LINE, 2, pairs=1023)
    case.configure(FIRST_RING_LINE, 3, pairs=1)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # one pair, pulse starts 2,048 samples apart
    pulses(case.tracks[0], scenes[0], 2, 1024)
    case.tracks[0].pulse(scenes[0], 40)

    # 1,023 pairs in pulses of 1,024 beats, and of 1,023 beats back to back
    pulses(case.tracks[1], scenes[1], 2, 1024)
    case.tracks[1].pulse(scenes[1], 40)
    pulses(case.tracks[2], scenes[2], 2, 1023)
    case.tracks[2].pulse(scenes[2], 40)

    # one pair in pulses of 33 and 32 beats back to back
    track = case.tracks[3]
    for index in range(60):
        track.pulse(scenes[3], 33 if index % 3 else 32)
    return case


def case_short_pulse():
    case = Case("short_pulse", "pulse starts inside 64 samples are ignored and set SHORT_PULSE, cleared when "
                "a configuration is applied", seed=7)
    scenes = [Scene(71), Scene(72), Scene(73), Scene(74)]

    # register map
    line = FIRST_RING_LINE
    for hop, address in ((0, 0x07), (4, 0x07), (1, 0x02), (1, 0x03), (2, 0x04), (3, 0x06), (4, 0x12), (4, 0x13)):
        line = case.read(line, hop, address) + RING_SPACING
    line = case.write(line, 3, 0x07, 0x00) + RING_SPACING
    line = case.write(line, 3, 0x05, 0xFF) + RING_SPACING
    line = case.write(line, 6, 0x00, 0x1F) + RING_SPACING
    line = case.read(line, 3, 0x07) + RING_SPACING
    line = case.read(line, 3, 0x00) + RING_SPACING
    line = case.read(line, 3, 0x05) + RING_SPACING
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)
    start = len(case.tracks[0])

    # ignored starts at beats 5 and 31, accepted at 32
    track = case.tracks[0]
    track.pulse(scenes[0], 40, flags_at=(5, 31))
    track.pulse(scenes[0], 32, flags_at=(20,))
    track.pulse(scenes[0], 100)
    flagged = len(track)
    track.pulse(scenes[0], 200)
    case.read(flagged + 100, 0, 0x05)
    case.reconfigure_in_pulse(0, scenes[0], shift=6)
    applied = len(track)
    pulses(track, scenes[0], 3, 100)
    case.read(applied + 110, 0, 0x05)

    # flags on lines without valid are not pulse starts
    track = case.tracks[1]
    track.until(start)
    for _ in range(4):
        samples = scenes[1].samples(track.pulses, 160)
        track.pulses += 1
        track.beats(samples[:60], first_flag=True)
        track.idle(3, flags=1.0)
        track.beats(samples[60:])
    track.pulse(scenes[1], 300)
    case.read(len(track) - 150, 1, 0x05)
    pulses(track, scenes[1], 2, 80)

    # counted in beats, not lines: starts after 31 beats spread over more than 64 lines
    track = case.tracks[2]
    track.until(start)
    track.pulse(scenes[2], 31, gaps=0.6, longest_gap=3)
    track.pulse(scenes[2], 1)
    track.pulse(scenes[2], 32, flags_at=(31,))
    pulses(track, scenes[2], 3, 64)

    track = case.tracks[3]
    track.until(start)
    pulses(track, scenes[3], 6, 64, 32)
    return case


def case_priming():
    case = Case("priming", "a cut first pulse after a long core reset and after a configuration change, then "
                "long pulses: no result from an unprimed channel, the fresh copy applied", seed=8)
    scenes = [Scene(81), Scene(82), Scene(83), Scene(84)]

    # between them the four fibers hold every configuration bit at 1 and at 0 through the reset
    case.configure(FIRST_RING_LINE, 0, gauge=32, shift=7)
    case.configure(FIRST_RING_LINE, 1, pairs=128)
    case.configure(FIRST_RING_LINE, 2, pairs=66, average=2)
    case.configure(FIRST_RING_LINE, 3, gauge=22, average=4, pairs=129, shift=9)
    case.reference(FIRST_RING_LINE, 0, start=682, width=2)
    case.reference(FIRST_RING_LINE, 3, start=85, width=5)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # stale state in every channel
    pulses(case.tracks[0], scenes[0], 1, 1024)
    pulses(case.tracks[3], scenes[3], 1, 1024, gaps=0.02)

    # configuration change, cut pulse, long pulses
    for fiber, beats, cut in ((1, 128, 60), (2, 128, 50)):
        track = case.tracks[fiber]
        pulses(track, scenes[fiber], 2, beats)
        case.reconfigure_in_pulse(fiber, scenes[fiber], shift=6)
        track.pulse(scenes[fiber], cut)
        pulses(track, scenes[fiber], 2, beats)

    # The reset outlasts the ring side's start of the fresh copy, so the holding
    # register must keep its value for several ring cycles before the core takes it.
    reset = case.slot(max(len(track) for track in case.tracks) + 110) + 100
    length = 48
    case.core_reset(reset, length)
    release = reset + length
    for track in case.tracks:
        track.until(release + TRANSFER_LINES + 8)

    # cut first pulse after the reset, then long ones
    track = case.tracks[0]
    track.pulse(scenes[0], 700)
    track.pulse(scenes[0], 1024)
    track.pulse(scenes[0], 720)
    track = case.tracks[3]
    track.pulse(scenes[3], 300, gaps=0.05)
    track.pulse(scenes[3], 1024)
    track.pulse(scenes[3], 400)

    # pulses longer than the pair count, which must end them
    for fiber, beats, cut in ((1, 136, 40), (2, 140, 90)):
        track = case.tracks[fiber]
        track.pulse(scenes[fiber], cut)
        pulses(track, scenes[fiber], 2, beats)
    return case


REFERENCE_STARTS = [4, 3, 261, 40]
REFERENCE_WIDTHS = [0, 2, 4, 5]


def case_reference():
    case = Case("reference", "reference windows of several sizes, results near and at full scale, "
                "a window pair at 0x7F00 and 0x8100, a window never completed, the reference switched off "
                "in mid-pulse", seed=9)
    scenes = [Scene(91), Scene(92), Scene(93), Scene(94, drift=0.4)]
    for fiber in range(top.FIBERS):
        case.configure(FIRST_RING_LINE, fiber, shift=15)
    for fiber, (start, width) in enumerate(zip(REFERENCE_STARTS, REFERENCE_WIDTHS)):
        case.reference(FIRST_RING_LINE, fiber, start=start, width=width)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # phase steps per channel for the pulses after priming
    steps = [
        {8: 0x7F00, 9: 0x8100},
        dict([(c, 0x7E00) for c in range(6, 14)] + [(c, 0x8200) for c in range(14, 128)]),
        dict([(c, 0x8200) for c in range(522, 554)] + [(c, 0x7E00) for c in range(554, 600)]),
        {c: (0x7F00 if c & 1 else 0x8100) for c in range(80, 128)},
    ]
    beats = [64, 64, 300, 64]

    # the window pair of fiber 0 starts from phases that both steps can reach
    bases = {}
    for channel, step in steps[0].items():
        bases[channel] = next(base for base in range(0x1000 * channel, 0x10000)
                              if reachable(base) and reachable((base + step) & 0xFFFF))

    for fiber in range(top.FIBERS):
        track = case.tracks[fiber]
        placed = placer(bases) if fiber == 0 else None
        last = track.pulse(scenes[fiber], beats[fiber], adjust=placed)
        for index in range(3):
            exact = steps[0] if fiber == 0 and index == 0 else ()
            last = track.pulse(scenes[fiber], beats[fiber], adjust=stepper(last, steps[fiber], exact))

    # A reference switched off in mid-pulse must stay on until the next
    # pulse. The first long pulse primes the upper channels and moves every
    # window to pair 700. The second carries the writes and completes its
    # window long after the latest arrival. The writes come 100 lines into a
    # pulse, after its first beat has left the top.
    quiet = [Scene(95 + fiber, drift=0.05, vibration=0.05) for fiber in range(top.FIBERS)]
    begin = max(max(len(track) for track in case.tracks), case.free_line(0))
    for track in case.tracks:
        track.until(begin)
    line = begin + 100
    for fiber, track in enumerate(case.tracks):
        line = case.reference(line, fiber, start=700, width=REFERENCE_WIDTHS[fiber])[-1] + RING_SPACING
        track.pulse(quiet[fiber], 1024)
    line = len(case.tracks[0]) + 100
    for fiber, track in enumerate(case.tracks):
        line = case.reference(line, fiber, start=700, width=REFERENCE_WIDTHS[fiber], enabled=False)[0] + RING_SPACING
        track.pulse(quiet[fiber], 1024)
    for fiber, track in enumerate(case.tracks):
        track.pulse(quiet[fiber], 64)
    return case


def strong(samples, channel, keep):
    """The delayed copy of a channel at M = 1 and G = 1, made strong unless it is kept."""
    delayed = samples[channel - 1]
    if channel - 1 not in keep and delayed[0] ** 2 + delayed[1] ** 2 < 3000 ** 2:
        delayed = samples[channel - 1] = (5000, -3000)
    return delayed


def placer(targets):
    """Adjusts a pulse of M = 1 and G = 1 so that channel c has the phase targets[c]."""
    def adjust(_, samples):
        for channel in sorted(targets):
            samples[channel] = exact_sample(strong(samples, channel, targets), targets[channel])
        return samples
    return adjust


def stepper(previous, steps, exact=()):
    """Adjusts a pulse of M = 1 and G = 1 so that channel c moves by steps[c]."""
    def adjust(_, samples):
        for channel in sorted(steps):
            before = cordic.phase(*product(previous[channel], previous[channel - 1]))
            target = (before + steps[channel]) & 0xFFFF
            delayed = strong(samples, channel, steps)
            samples[channel] = exact_sample(delayed, target, closest=channel not in exact)
        return samples
    return adjust


def case_core_reset():
    case = Case("core_reset", "a core reset alone in mid-traffic, a pulse start on the first accepted line "
                "after it", seed=10)
    scenes = [Scene(101), Scene(102), Scene(103), Scene(104)]
    case.configure(FIRST_RING_LINE, 1, average=2)
    case.configure(FIRST_RING_LINE, 2, gauge=7)
    case.configure(FIRST_RING_LINE, 3, average=4)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)
    begin = max(len(track) for track in case.tracks)

    # traffic, with SHORT_PULSE set on fiber 1
    for fiber, track in enumerate(case.tracks):
        track.until(begin)
        for index in range(6):
            flags = (10,) if fiber == 1 and index == 1 else ()
            track.pulse(scenes[fiber], 100, gaps=0.1 if fiber == 0 else 0.0, flags_at=flags)
    reset = min(len(track) for track in case.tracks) - 40
    case.read(reset - 230, 1, 0x05)
    case.read(reset - 170, 0, 0x04)
    for track in case.tracks:
        del track.lines[reset:]

    # fiber 2 has a transfer in flight when the reset comes, and waits for its fresh copy
    case.write(reset - 25, 2, 0x00, 12)

    # flagged beats through the reset and on the two lines the synchronizer still holds,
    # then a start on the first accepted line
    case.core_reset(reset, 3)
    release = reset + 3
    for fiber, track in enumerate(case.tracks):
        track.until(reset)
        samples = scenes[fiber].samples(track.pulses, 10)
        for beat in range(5):
            track.beats(samples[2 * beat:2 * beat + 2], first_flag=True)

    # a write to every partition decides the configuration of the next pulse
    written = [case.configure(release + 30, fiber, shift=5 + fiber) for fiber in range(top.FIBERS)]
    line = case.read(max(written[0]) + TRANSFER_LINES + 10, 0, 0x05)
    line = case.read(max(max(written[1]) + TRANSFER_LINES + 10, line + RING_SPACING), 1, 0x05)
    line = case.read(line + RING_SPACING, 0, 0x04)
    end = max(max(max(lines) for lines in written) + TRANSFER_LINES, line + 100) + 10
    for fiber, track in enumerate(case.tracks):
        if fiber == 2:
            track.until(end)
        else:
            flags = (20,) if fiber == 0 else ()
            track.pulse(scenes[fiber], end - len(track), flags_at=flags)

    for fiber, track in enumerate(case.tracks):
        pulses(track, scenes[fiber], 3, 100, 13 if fiber == 2 else 1)
    case.read(len(case.tracks[0]) - 150, 0, 0x05)
    return case


def case_ring_reset():
    case = Case("ring_reset", "a ring reset alone in mid-traffic, registers back to reset values from a later "
                "pulse start, a pulse start on the first line after it", seed=11)
    scenes = [Scene(111), Scene(112), Scene(113), Scene(114)]
    case.configure(FIRST_RING_LINE, 0, average=2, gauge=5)
    case.configure(FIRST_RING_LINE, 1, gauge=3)
    case.configure(FIRST_RING_LINE, 2, shift=7)
    case.configure(FIRST_RING_LINE, 3, gauge=32)
    case.reference(FIRST_RING_LINE, 3, start=2, width=1)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)
    begin = max(len(track) for track in case.tracks)
    gauges = [5, 3, 1, 32]

    for fiber, track in enumerate(case.tracks):
        track.until(begin)
        pulses(track, scenes[fiber], 2, 120, gauges[fiber])
    line = case.read(begin + 20, 0, 0x00)
    line = case.read(line + RING_SPACING, 2, 0x04)
    reset = case.slot(line + 160) + 100
    length = 40
    release = reset + length

    # fiber 0 starts a pulse inside the reset, fiber 1 on the first line after it
    track = case.tracks[0]
    track.pulse(scenes[0], reset + 5 - len(track), gauges[0])
    track.pulse(scenes[0], release + TRANSFER_LINES + 20 - len(track), gauges[0])
    track = case.tracks[1]
    track.pulse(scenes[1], release - len(track), gauges[1])
    track.pulse(scenes[1], TRANSFER_LINES + 20, gauges[1])
    for fiber in (2, 3):
        track = case.tracks[fiber]
        track.pulse(scenes[fiber], release + TRANSFER_LINES + 20 - len(track), gauges[fiber])

    case.ring_reset(reset, length)
    case.drop_write(reset + 5, 1, 0x00, 0x10)
    line = release + 20
    for hop, address in ((0, 0x00), (1, 0x00), (2, 0x04), (4, 0x12 + 4 * 3), (0, 0x01)):
        line = case.read(line, hop, address) + RING_SPACING

    for fiber, track in enumerate(case.tracks):
        track.until(release + TRANSFER_LINES + 30)
        pulses(track, scenes[fiber], 3, 100)
    case.read(release + TRANSFER_LINES + 100, 0, 0x05)
    return case


def case_config_midpulse():
    case = Case("config_midpulse", "configuration written in mid-pulse, applied at the next accepted pulse start, "
                "which primes again", seed=12)
    scenes = [Scene(121), Scene(122), Scene(123), Scene(124)]
    case.configure(FIRST_RING_LINE, 3, pairs=200)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)
    begin = max(len(track) for track in case.tracks)

    # GAUGE written twice in one pulse, the last value wins
    track = case.tracks[0]
    track.until(begin)
    pulses(track, scenes[0], 2, 200)
    start = len(track)
    first = case.write(start + 5, 0, 0x00, 2)
    second = case.write(first + RING_SPACING, 0, 0x00, 5)
    track.pulse(scenes[0], second + TRANSFER_LINES + 10 - start)
    pulses(track, scenes[0], 3, 200, 6)

    # the same values written again still prime
    track = case.tracks[1]
    track.until(begin + 10)
    pulses(track, scenes[1], 2, 200)
    case.reconfigure_in_pulse(1, scenes[1], shift=4, force=True)
    pulses(track, scenes[1], 3, 200)

    # a start ignored after the transfer, 20 beats into a pulse with a long gap, applies nothing
    track = case.tracks[2]
    track.until(begin + 20)
    pulses(track, scenes[2], 2, 200)
    start = len(track)
    written = case.configure(start + 3, 2, average=2)
    track.pulse(scenes[2], 200, flags_at=(20,), gap_before={10: max(written) + TRANSFER_LINES + 10 - start})
    pulses(track, scenes[2], 3, 200)

    # M = 1 to M = 8 with fewer pairs
    track = case.tracks[3]
    track.until(begin + 30)
    pulses(track, scenes[3], 2, 200)
    case.reconfigure_in_pulse(3, scenes[3], average=8, pairs=12)
    pulses(track, scenes[3], 3, 130)

    # M = 8 to M = 1 at once: channel 7 is read again four cycles after its last read, while
    # its write is pending, which does no harm because the new pulse primes it
    start = len(track)
    written = case.configure(start + 3, 3, average=1)
    track.pulse(scenes[3], 32, gap_before={8: max(written) + TRANSFER_LINES + 10 - start})
    pulses(track, scenes[3], 3, 64)
    return case


TEST_GAUGES = [1, 4, 7, 10]
TEST_SHIFTS = [4, 2, 7, 11]


def case_test_mode():
    case = Case("test_mode", "pulses while test_mode is high leave the banks as they were and move the priming "
                "mark, replayed by the testbench's test-mode test", seed=13)
    scenes = [Scene(131 + fiber) for fiber in range(top.FIBERS)]
    others = [Scene(135 + fiber, drift=0.4) for fiber in range(top.FIBERS)]
    for fiber in range(top.FIBERS):
        case.configure(FIRST_RING_LINE, fiber, gauge=TEST_GAUGES[fiber], pairs=32, shift=TEST_SHIFTS[fiber])
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    def together(sources, count, beats, **options):
        begin = max(len(track) for track in case.tracks)
        for fiber, track in enumerate(case.tracks):
            track.until(begin)
            for _ in range(count):
                track.pulse(sources[fiber], beats, TEST_GAUGES[fiber], **options)
                track.idle(4, flags=0)

    def parked(sources, count, beats, **options):
        rise = max(len(track) for track in case.tracks) + DRAIN_LINES
        for track in case.tracks:
            track.until(rise + DRAIN_LINES)
        together(sources, count, beats, **options)
        fall = max(len(track) for track in case.tracks) + DRAIN_LINES
        case.test_mode(rise, fall - rise)
        for track in case.tracks:
            track.until(fall + DRAIN_LINES)

    # Every channel holds an offset and a filter state away from zero when
    # test_mode rises, so the pulses after it show whether they were kept.
    together(scenes, 3, 32)
    parked(others, 3, 32)
    together(scenes, 3, 32)

    # M = 2 waits for a pulse in test mode, which applies it and so moves the
    # mark from 0 to 32 without writing a bank. The next pulse then updates
    # channels 0 to 31 from the words that M = 1 left, and primes the rest.
    line = max(len(track) for track in case.tracks) + 5
    for fiber in range(top.FIBERS):
        line = case.configure(line, fiber, average=2)[-1] + RING_SPACING
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)
    parked(others, 1, 32, flags_at=(10,))
    line = max(len(track) for track in case.tracks)
    for fiber in range(top.FIBERS):
        line = case.read(line, fiber, 0x05) + RING_SPACING
    together(scenes, 3, 64)
    return case


SWEEP_PAIRS = 64


def sweep_order(fiber):
    """The gauges of one fiber, taken in turn from the low and the high end."""
    gauges = list(range(fiber + 1, 33, top.FIBERS))
    order = []
    while gauges:
        order.append(gauges.pop(0))
        if gauges:
            order.append(gauges.pop())
    return order


def case_gauge_sweep():
    case = Case("gauge_sweep", "every G from 1 to 32, eight on each fiber, a priming pulse and a pulse of results "
                "at each, valid gaps on fibers 1 and 3, samples past the last channel on fiber 0", seed=14)
    scenes = [Scene(141 + fiber) for fiber in range(top.FIBERS)]
    orders = [sweep_order(fiber) for fiber in range(top.FIBERS)]
    gaps = [0.0, 0.1, 0.0, 0.1]

    # the slower fibers are written first
    for fiber in (3, 1, 2):
        case.configure(FIRST_RING_LINE, fiber, gauge=orders[fiber][0])
    case.configure(FIRST_RING_LINE, 0, pairs=SWEEP_PAIRS)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # The second pulse at each gauge carries the write of the next one and
    # is cut on the line after its transfer. On fiber 0 most of its samples
    # come after the last channel and only move the delay line.
    for fiber, track in enumerate(case.tracks):
        for index, gauge in enumerate(orders[fiber]):
            track.pulse(scenes[fiber], SWEEP_PAIRS, gauge, gaps=gaps[fiber])
            if index + 1 == len(orders[fiber]):
                track.pulse(scenes[fiber], SWEEP_PAIRS, gauge, gaps=gaps[fiber])
                break
            start = len(track)
            written = case.configure(start + 5, fiber, gauge=orders[fiber][index + 1])
            end = max(written) + TRANSFER_LINES + 10
            track.pulse(scenes[fiber], end - start, gauge, gaps=gaps[fiber])
            del track.lines[end:]
    return case


def case_window_start():
    case = Case("window_start", "configurations applied at pulse starts whose first beat closes no window, at "
                "M = 4 and M = 8: FILTER written again, M and G changed, valid gaps after the start, starts 32 "
                "beats apart", seed=15)
    scenes = [Scene(151 + fiber) for fiber in range(top.FIBERS)]
    case.configure(FIRST_RING_LINE, 0, average=4, pairs=40)
    case.configure(FIRST_RING_LINE, 1, average=8, pairs=20)
    case.configure(FIRST_RING_LINE, 2, pairs=32)
    case.configure(FIRST_RING_LINE, 3, average=8, pairs=4, gauge=3)
    for fiber in range(top.FIBERS):
        case.start_when_free(fiber)

    # M = 4: FILTER written, then the same value again, with cut pulses
    # that leave a partial window at the next start
    track = case.tracks[0]
    pulses(track, scenes[0], 2, 160)
    case.reconfigure_in_pulse(0, scenes[0], shift=6)
    for beats in (157, 160, 160):
        track.pulse(scenes[0], beats)
    case.reconfigure_in_pulse(0, scenes[0], shift=6, force=True)
    for beats in (159, 160, 160):
        track.pulse(scenes[0], beats)

    # M = 8: the start beat stands alone before a valid gap
    track = case.tracks[1]
    pulses(track, scenes[1], 2, 160)
    case.reconfigure_in_pulse(1, scenes[1], shift=9)
    track.pulse(scenes[1], 160, gap_before={1: 3})
    track.pulse(scenes[1], 160, gap_before={1: 1, 2: 2, 3: 5})
    track.pulse(scenes[1], 160)
    case.reconfigure_in_pulse(1, scenes[1], shift=2)
    track.pulse(scenes[1], 160, gap_before={1: 6})
    pulses(track, scenes[1], 2, 160)

    # M = 1 to M = 4, then M = 8 with FILTER
    track = case.tracks[2]
    pulses(track, scenes[2], 2, 32)
    case.reconfigure_in_pulse(2, scenes[2], average=4)
    pulses(track, scenes[2], 3, 128)
    case.reconfigure_in_pulse(2, scenes[2], average=8, shift=7)
    pulses(track, scenes[2], 3, 256)

    # M = 8 with four pairs, starts 32 beats apart, FILTER and then G with FILTER
    track = case.tracks[3]
    pulses(track, scenes[3], 4, 32, 3)
    case.reconfigure_in_pulse(3, scenes[3], 3, shift=5)
    pulses(track, scenes[3], 4, 32, 3)
    case.reconfigure_in_pulse(3, scenes[3], 3, gauge=30, shift=3)
    pulses(track, scenes[3], 6, 32, 30)
    return case


def case_core_alone():
    case = Case("core_alone", "core resets released while the ring is held in reset, at power-up and after a "
                "configuration: pulses under the reset values, G = 1, M = 1, 1,024 pairs and K = 4", seed=16)
    scenes = [Scene(161, drift=0.3), Scene(162, vibration=0.3), Scene(163, amplitude=3000, noise=0.05),
              Scene(164, drift=0.25, vibration=0.1)]

    # The ring stays in reset long after the power-up core reset, so no
    # configuration reaches the core and every pulse runs under its reset values.
    # A second core reset pulse, with the ring still held, because a
    # simulator that starts two-state sees no edge in the power-up reset and
    # leaves the gated configuration registers at their starting values.
    case.core_reset(START_RESET_LINES + 4, 6)
    begin = START_RESET_LINES + 20
    plans = [[1040, 1040, 1040], [300, 300, 300], [200, 500, 500], [100, 100, 100, 100]]
    gaps = [0.0, 0.05, 0.0, 0.1]
    last_start = 0
    for fiber, track in enumerate(case.tracks):
        track.until(begin + 10 * fiber)
        for beats in plans[fiber]:
            last_start = max(last_start, len(track))
            track.pulse(scenes[fiber], beats, gaps=gaps[fiber])
    release = last_start + 100
    case.ring_reset(0, release)

    # a configuration away from the reset values on every fiber
    line = release + 30
    for fiber, config in enumerate(({"pairs": 64}, {"shift": 9}, {"gauge": 5}, {"average": 2})):
        line = max(case.configure(line, fiber, **config)) + RING_SPACING
    for fiber, track in enumerate(case.tracks):
        track.until(max(len(track), case.free_line(fiber)))
        pulses(track, scenes[fiber], 2, 120, 5 if fiber == 2 else 1)

    # core reset inside a ring reset, then pulses before the ring is released
    reset = max(len(track) for track in case.tracks) + 100
    case.core_reset(reset + 20, 10)
    plans = [[200, 200, 200], [150, 150, 150], [120, 120, 120], [64, 100, 100]]
    for fiber, track in enumerate(case.tracks):
        track.until(reset + 40 + 5 * fiber)
        for beats in plans[fiber]:
            track.pulse(scenes[fiber], beats, gaps=gaps[fiber])
    end = max(len(track) for track in case.tracks) + 10
    case.ring_reset(reset, end - reset)
    for track in case.tracks:
        track.until(end + 20)
    return case


ODD_GAUGES = [1, 6, 17, 32]
ODD_SHIFTS = [4, 0, 9, 15]
ODD_PAIRS = [1024, 100, 1023, 1023]


def case_odd_pulses():
    case = Case("odd_pulses", "M = 1, pulses of 33 beats back to back under 33 pairs, then cut from 1,024 and "
                "100 pairs, and 1,023 pairs in pulses of 1,023 beats: every beat kept", seed=17)
    scenes = [Scene(171 + fiber, drift=0.3, vibration=0.2) for fiber in range(top.FIBERS)]

    # 33 pairs, with AVERAGE and PAIRS_HI written at their reset values too
    line = FIRST_RING_LINE
    last = {}
    for fiber in range(top.FIBERS):
        for address, data in ((0x01, 0x00), (0x02, 0x20), (0x03, 0x00)):
            line = case.write(line, fiber, address, data) + RING_SPACING
        written = case.configure(line, fiber, gauge=ODD_GAUGES[fiber], shift=ODD_SHIFTS[fiber])
        last[fiber] = max(written + [line - RING_SPACING])
        line = last[fiber] + RING_SPACING

    # STATUS of every node shows BUSY low before the first pulse
    read = 0
    for fiber in range(top.FIBERS):
        read = case.read(max(last[fiber] + TRANSFER_LINES + 10, read + RING_SPACING), fiber, top.STATUS)
    begin = max([read + 200] + [case.free_line(fiber) for fiber in range(top.FIBERS)])

    # valid on every line, a start every 33 lines
    for fiber, track in enumerate(case.tracks):
        track.until(begin)
        pulses(track, scenes[fiber], 10, 33, ODD_GAUGES[fiber])

    # more pairs: pulses of 33 beats cut short on fibers 0 and 1, of 1,023 beats on fibers 2 and 3
    for fiber in range(top.FIBERS):
        case.reconfigure_in_pulse(fiber, scenes[fiber], ODD_GAUGES[fiber], pairs=ODD_PAIRS[fiber])
    for fiber, track in enumerate(case.tracks):
        if ODD_PAIRS[fiber] == 1023:
            pulses(track, scenes[fiber], 3, 1023, ODD_GAUGES[fiber])
        else:
            pulses(track, scenes[fiber], 12, 33, ODD_GAUGES[fiber])
    return case


LONE_PLANS = [[80, 65] * 8, [65, 80] * 8, [80, 65] * 8, [80, 65, 65, 80, 65, 80, 80, 65, 80, 65, 65, 80, 65, 80]]


def case_lone_channel():
    case = Case("lone_channel", "M = 2, 40 pairs and K = 0, pulses of 80 and 65 beats back to back: channel 64 "
                "ends the short pulse alone and gives no result, and its update stands", seed=18)
    scenes = [Scene(181, drift=0.3), Scene(182, drift=0.2, vibration=0.3), Scene(183, drift=0.4, noise=0.05),
              Scene(184, drift=0.25, vibration=0.2)]
    for fiber in range(top.FIBERS):
        case.configure(FIRST_RING_LINE, fiber, gauge=1, average=2, pairs=40, shift=0)
    begin = max(case.free_line(fiber) for fiber in range(top.FIBERS))

    # K = 0 makes each result of channel 64 its phase change since the pulse before
    for fiber, track in enumerate(case.tracks):
        track.until(begin)
        for beats in LONE_PLANS[fiber]:
            track.pulse(scenes[fiber], beats)
    return case


CASES = [case_workload, case_average, case_gauge, case_gaps, case_back_to_back, case_spacing,
         case_short_pulse, case_priming, case_reference, case_core_reset, case_ring_reset,
         case_config_midpulse]

# Cases that the testbench's own tests replay rather than a run of their own
REPLAYED = [case_test_mode]

# Cases that the sign-off configurations run as extra benches, beyond the
# twelve runs that the bench may have
EXTRA = [case_gauge_sweep, case_window_start, case_core_alone, case_odd_pulses, case_lone_channel]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

README = """\
.. ===========================================================================
.. README.rst -- model cases and the inputs of failing checks
.. ===========================================================================

==========
Test cases
==========

1. Cases from the model
=======================

Each folder named below holds one case of the reference model:
``stimulus.hex``, ``ring.txt``, ``case.txt`` and ``expect_f0.txt`` to
``expect_f3.txt``, in the format of the Bixbyite-DAS Reference Model
document, section 4.1. These folders are written by
``model/generate_cases.py`` and must not be edited by hand. They are written
again with the command below, from the root of the repository, whenever the
model or the latency of the design changes. The option ``--only NAME`` writes
one case alone.

.. code-block:: text

   {command} --latency {latency}

The testbench runs each case as ``+case=NAME``, in the runs given below.

=============== ===============================================================
Folder          Run
=============== ===============================================================
workload        bench runs of ``design.json`` and ``designs/das_fiber.json``
average         bench runs
gauge           bench runs
gaps            bench runs
back_to_back    bench runs
short_pulse     bench runs
priming         bench runs
reference       bench runs
core_reset      bench runs
ring_reset      bench runs
config_midpulse bench runs
spacing         extra bench of both sign-off configurations
gauge_sweep     extra bench of both sign-off configurations
window_start    extra bench of both sign-off configurations
core_alone      extra bench of both sign-off configurations
odd_pulses      extra bench of both sign-off configurations
lone_channel    extra bench of both sign-off configurations
test_mode       replayed by the testbench's test-mode test (``+test=test_mode``)
=============== ===============================================================

2. Inputs of the checks that must fail
======================================

All other files here are written by hand. Each is the input of a check that
spoils a copy of a good result, or brings a bad one of its own, and passes
only when the project's check refuses it. The table gives the make target
that uses each file and the name of that check in ``scripts/ci.sh``.

=========================== ================================================ =============================== =====================
File                        Fault                                            Make target                     CI check
=========================== ================================================ =============================== =====================
das_fiber_bad_floorplan.sed bank 2 flipped and ``scan_out[0]`` moved in the  ``check-floorplan-fiber-fails`` fiber_floorplan_bad
                            placed partition DEF
das_fiber_reset_tied.sed    result valid flop without reset in the           ``reset-sim-fails``             fiber_reset_bad
                            synthesized partition
das_fiber_scan_cut.sed      scan input of the result valid flop tied low in  ``scan-sim-fails``              scan_shift_bad
                            the final partition
das_fiber_tight_budget.sed  sample budget cut to 0.0 ns in the partition     ``port-budgets-fails``          port_budgets_bad
                            budget configuration
das_top_bad_floorplan.def   top floorplan with a flipped partition, a wide   ``check-floorplan-top-fails``   top_floorplan_bad
                            channel, a result pin on the west edge and a
                            stripe over the partitions
das_top_bad_floorplan.lef   partition outline read with that DEF             ``check-floorplan-top-fails``   top_floorplan_bad
das_top_flat_hold.sed       hold of the ``samples_2`` port stage set to      ``flat-timing-fails``           flat_timing_bad
                            -0.500 ns in the fast flat timing report
das_top_raw_bypass.sed      raw bit 0 past station A in the synthesized top  ``latency-sim-fails``           latency_bad
das_top_scan_en_cut.sed     ``scan_en`` buffer of ``u_fiber1`` cut off in    ``bus-plan-fails``              bus_plan_bad
                            the final top DEF
netlist_gate_change.sed     first NAND2 of a netlist made a NOR2             ``equivalence-fiber-fails``,    fiber_equivalence_bad
                                                                             ``equivalence-top-fails``
mutants/UNIT/               one changed line of ``rtl/UNIT.sv`` a script,    ``own-mutants``                 own_mutants
                            the bench's plusargs in ``plusargs``, or in
                            ``NAME.plusargs`` for one script
power_table_bad/            a sign-off run whose instances do not add up to  ``power-table-fails``           power_table_bad
                            its ``power_mw``
drc_extra_bad/              a run of the kit's extra rules with a marker     ``drc-extra-fails``             drc_extra_bad
                            outside the SRAMs
layout_results_bad/         layout reports with a router marker, wiring      none                            layout_results_bad
                            faults and negative slack
=========================== ================================================ =============================== =====================

The check of ``layout_results_bad/`` runs ``scripts/check_layout_results.py``
on that folder, outside make. The target ``equivalence-top-fails`` is not
part of CI.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes tests/cases from the reference model.")
    parser.add_argument("--latency", type=int, default=40, help="clk cycles from a beat's last sample to its result")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args(argv)

    if len(CASES) > MAX_CASES:
        raise SystemExit("more than %d cases" % MAX_CASES)
    failed = False
    total = 0
    for build in CASES + REPLAYED + EXTRA:
        case = build()
        if arguments.only and case.name not in arguments.only:
            continue
        lines = case.lines()
        outcome, problems = check(case, lines, arguments.latency)
        total += len(lines)
        print(summary(case, lines, outcome))
        for problem in problems:
            print("  error: " + problem)
        if problems:
            failed = True
            continue
        write_files(case, lines, outcome, os.path.join(arguments.output, case.name))

    with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
        handle.write(README.format(command=COMMAND, latency=arguments.latency))
    print("%d lines in all" % total)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
