# =============================================================================
# top.py -- four partitions, register ring and reference subtraction
# =============================================================================

from collections import namedtuple

from . import engine
from .fiber import Beat, Config, Fiber

FIBERS = 4
TOP_HOP = 4
FIBER_BITS = 58
CORE_RESET_BIT = 232
RING_RESET_BIT = 233
LINE_DIGITS = 59

STATUS = 0x05
IDENTITY = 0x07
FRAME_ERROR = 0x04

# address: name, mask, reset value
PARTITION_REGISTERS = {
    0x00: ("GAUGE",    0x1F, 0x00),
    0x01: ("AVERAGE",  0x03, 0x00),
    0x02: ("PAIRS_LO", 0xFF, 0xFF),
    0x03: ("PAIRS_HI", 0x03, 0x03),
    0x04: ("FILTER",   0x0F, 0x04),
}
TOP_REGISTERS = {}
for _fiber in range(FIBERS):
    TOP_REGISTERS[0x10 + 4 * _fiber] = ("REF_START_LO%d" % _fiber, 0xFF, 0x00)
    TOP_REGISTERS[0x11 + 4 * _fiber] = ("REF_START_HI%d" % _fiber, 0x03, 0x00)
    TOP_REGISTERS[0x12 + 4 * _fiber] = ("REF_CTRL%d" % _fiber,     0x87, 0x00)
IDENTITIES = {TOP_HOP: 0xD0}

# Lines from the event that starts a transfer to its arrival in the core
# domain, at the two ends of what the clock crossing allows.
TIMINGS = {
    "early":  {"write": 15, "ring_reset": 10, "core_reset": 0},
    "middle": {"write": 200, "ring_reset": 200, "core_reset": 200},
    "late":   {"write": 400, "ring_reset": 400, "core_reset": 400},
}

Reference = namedtuple("Reference", "enabled start width")
RESET_REFERENCE = Reference(False, 0, 0)

# kind "w" a write, "r" a read, "f" a frame that is not three bytes long
RingEntry = namedtuple("RingEntry", "line hop address data kind")


# -----------------------------------------------------------------------------
# Stimulus lines
# -----------------------------------------------------------------------------

def encode_line(fibers, core_reset=False, ring_reset=False):
    value = 0
    for index, (valid, pulse, iq) in enumerate(fibers):
        field = (int(valid) << 57) | (int(pulse) << 56) | (iq & ((1 << 56) - 1))
        value |= field << (FIBER_BITS * index)
    value |= int(core_reset) << CORE_RESET_BIT
    value |= int(ring_reset) << RING_RESET_BIT
    return value


def decode_line(value):
    fibers = []
    for index in range(FIBERS):
        field = value >> (FIBER_BITS * index)
        fibers.append(((field >> 57) & 1, (field >> 56) & 1, field & ((1 << 56) - 1)))
    return fibers, (value >> CORE_RESET_BIT) & 1, (value >> RING_RESET_BIT) & 1


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def register_map(hop):
    return TOP_REGISTERS if hop == TOP_HOP else PARTITION_REGISTERS


def reset_registers(hop):
    return {address: reset for address, (_, _, reset) in register_map(hop).items()}


def fiber_config(registers):
    pairs = ((registers[0x03] << 8) | registers[0x02]) + 1
    return Config(gauge=registers[0x00] + 1, average=1 << registers[0x01],
                  pairs=pairs, shift=registers[0x04])


def top_config(registers):
    references = []
    for fiber in range(FIBERS):
        control = registers[0x12 + 4 * fiber]
        start = (registers[0x11 + 4 * fiber] << 8) | registers[0x10 + 4 * fiber]
        references.append(Reference(bool(control & 0x80), start, control & 0x7))
    return references


# -----------------------------------------------------------------------------
# Reference subtraction of one fiber
# -----------------------------------------------------------------------------

class Subtraction:

    def __init__(self):
        self.clear()

    def clear(self):
        self.reference = RESET_REFERENCE
        self.queue = []
        self.pair = 0
        self.total = 0
        self.mean = None

    def deliver(self, arrival, reference):
        self.queue.append((arrival, reference))

    def apply(self, beat, line):
        if beat.pulse:
            pending = None
            while self.queue and self.queue[0][0] <= line:
                pending = self.queue.pop(0)[1]
            if pending is not None:
                self.reference = pending
            self.pair = 0
            self.total = 0
            self.mean = None
        else:
            self.pair += 1

        reference = self.reference
        if not reference.enabled:
            return beat
        lanes = [engine.signed(beat.phase, 16), engine.signed(beat.phase >> 16, 16)]
        size = 1 << reference.width
        if reference.start <= self.pair < reference.start + size:
            self.total += lanes[0] + lanes[1]
            if self.pair == reference.start + size - 1:
                self.mean = (self.total + size) >> (reference.width + 1)
            return beat
        if self.pair < reference.start or self.mean is None:
            return beat
        lanes = [engine.saturate(lane - self.mean) & 0xFFFF for lane in lanes]
        return Beat(beat.pulse, (lanes[1] << 16) | lanes[0], beat.line)


# -----------------------------------------------------------------------------
# Whole top
# -----------------------------------------------------------------------------

class Outcome:

    def __init__(self, fibers, beats, reads, busy, short_pulse_reads):
        self.fibers = fibers
        self.beats = beats
        self.reads = reads
        self.busy = busy
        self.short_pulse_reads = short_pulse_reads

    @property
    def violations(self):
        return [(fiber.index, line, text) for fiber in self.fibers for line, text in fiber.violations]


def simulate(lines, ring, latency=40, timing="late", depth=engine.BUFFER_DEPTH, trace=None):
    """Runs a case and returns its outcome.

    lines are the stimulus lines as integers, ring the RingEntry list. The
    model runs on past the stimulus with idle lines until every beat is out.
    """
    delays = TIMINGS[timing] if isinstance(timing, str) else timing
    fibers = [Fiber(index, depth=depth, trace=trace) for index in range(FIBERS)]
    subtractions = [Subtraction() for _ in range(FIBERS)]
    hops = list(range(FIBERS)) + [TOP_HOP]
    registers = {hop: reset_registers(hop) for hop in hops}
    frame_errors = {hop: False for hop in hops}
    last_arrival = {hop: 0 for hop in hops}
    transfers = {hop: [] for hop in hops}
    outputs = [[] for _ in range(FIBERS)]
    waiting = [[] for _ in range(FIBERS)]
    reads = []
    short_pulse_reads = []

    def send(hop, event, kind):
        arrival = max(event + delays[kind], last_arrival[hop])
        last_arrival[hop] = arrival
        transfers[hop].append((event, arrival))
        if hop == TOP_HOP:
            for fiber, reference in enumerate(top_config(registers[hop])):
                subtractions[fiber].deliver(arrival, reference)
        else:
            fibers[hop].deliver(arrival, fiber_config(registers[hop]))

    def busy(hop, line):
        return int(any(event <= line < arrival for event, arrival in transfers[hop]))

    entries = sorted(ring, key=lambda entry: entry.line)
    total = len(lines) + latency + 16
    core_reset_before = True
    ring_reset_before = True

    for line in range(total):
        if line < len(lines):
            inputs, core_reset, ring_reset = decode_line(lines[line])
        else:
            inputs, core_reset, ring_reset = [(0, 0, 0)] * FIBERS, 0, 0

        # ring domain
        if ring_reset:
            for hop in hops:
                registers[hop] = reset_registers(hop)
                frame_errors[hop] = False
        elif ring_reset_before:
            for hop in hops:
                send(hop, line, "ring_reset")
        while entries and entries[0].line == line:
            entry = entries.pop(0)
            if entry.kind == "f" and not ring_reset:
                for hop in hops:
                    frame_errors[hop] = True
                continue
            if ring_reset or entry.hop > TOP_HOP:
                if entry.kind == "r":
                    raise ValueError("line %d: ring read that no node answers" % line)
                continue
            table = register_map(entry.hop)
            if entry.kind == "w":
                if entry.address in table:
                    registers[entry.hop][entry.address] = entry.data & table[entry.address][1]
                    send(entry.hop, line, "write")
                elif entry.address == STATUS and entry.data & FRAME_ERROR:
                    frame_errors[entry.hop] = False
                continue
            if entry.address in table:
                value = registers[entry.hop][entry.address]
            elif entry.address == STATUS:
                value = busy(entry.hop, line) << 1
                if frame_errors[entry.hop]:
                    value |= FRAME_ERROR
                if entry.hop != TOP_HOP:
                    value |= fibers[entry.hop].short_pulse
                    short_pulse_reads.append((entry.hop, line))
            elif entry.address == IDENTITY:
                value = IDENTITIES.get(entry.hop, 0xD1)
            else:
                value = 0
            reads.append(RingEntry(line, entry.hop, entry.address, value, "r"))
        ring_reset_before = ring_reset

        # core domain. A core reset released while the ring domain is still in
        # reset gets no fresh copy, because the ring side sends nothing until
        # it leaves reset, and the copy of its release serves the core too.
        if core_reset and not core_reset_before:
            for fiber in range(FIBERS):
                waiting[fiber] = [beat for beat in waiting[fiber] if beat.line + latency < line]
                subtractions[fiber].clear()
            for hop in hops:
                transfers[hop] = [(event, arrival) for event, arrival in transfers[hop]
                                  if arrival <= line]
                last_arrival[hop] = line
        elif not core_reset and core_reset_before and not ring_reset:
            for hop in hops:
                send(hop, line, "core_reset")
        core_reset_before = core_reset

        for fiber, (valid, pulse, iq) in zip(fibers, inputs):
            count = len(fiber.beats_out)
            fiber.step(line, core_reset, valid, pulse, iq)
            waiting[fiber.index].extend(fiber.beats_out[count:])

        # result port
        for fiber in range(FIBERS):
            while waiting[fiber] and waiting[fiber][0].line + latency == line:
                beat = waiting[fiber].pop(0)
                outputs[fiber].append(subtractions[fiber].apply(beat, line))

    for fiber in range(FIBERS):
        if waiting[fiber]:
            raise RuntimeError("fiber %d: beats left after the run" % fiber)
    busy_lines = {hop: transfers[hop] for hop in hops}
    return Outcome(fibers, outputs, reads, busy_lines, short_pulse_reads)
