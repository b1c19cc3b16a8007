# =============================================================================
# engine.py -- phase engine update and bank schedule
# =============================================================================

LATENCY = 5
BUFFER_DEPTH = 1
SLOTS = 2

PHASE_MASK = 0xFFFF
WIDE_MASK = 0xFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# -----------------------------------------------------------------------------
# State word
# -----------------------------------------------------------------------------

def pack(phase, offset, state):
    return (phase & PHASE_MASK) | ((offset & WIDE_MASK) << 16) | ((state & WIDE_MASK) << 40)


def unpack(word):
    return word & PHASE_MASK, (word >> 16) & WIDE_MASK, (word >> 40) & WIDE_MASK


def prime(phase):
    return pack(phase, 0, 0)


def update(word, phase, shift):
    """Returns the new state word and the result r of one primed channel."""
    last, offset, state = unpack(word)
    difference = signed(phase - last, 16)
    offset = (offset + difference) & WIDE_MASK
    output = signed((offset << 4) - state, 24)
    state = (state + (output >> shift)) & WIDE_MASK

    # y + 8 is formed one bit wider than y, so it never wraps
    result = saturate((output + 8) >> 4)
    return pack(phase, offset, state), result


# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

# Pair 0 is kept in a home register of each slot, so its entries carry no bank
HOME = None


def mapped_bank(channel):
    return 2 * (channel & 1) + ((channel >> 1) & 1)


def bank_of(channel):
    return HOME if channel < 2 else mapped_bank(channel)


def address_of(channel):
    return channel >> 2


# -----------------------------------------------------------------------------
# Bank schedule of both slots, one cycle
# -----------------------------------------------------------------------------

class Step:
    __slots__ = ("pipes", "buffers", "written", "stale")

    def __init__(self, pipes, buffers, written, stale):
        self.pipes = pipes
        self.buffers = buffers
        self.written = written
        self.stale = stale


def empty_pipes(latency=LATENCY):
    return tuple((None,) * latency for _ in range(SLOTS))


def empty_buffers():
    return tuple(() for _ in range(SLOTS))


def schedule_step(pipes, buffers, reads):
    """Advances both slots by one cycle.

    An entry is (bank, channel, word), with bank HOME for pair 0. pipes[s][i]
    is the read of slot s made i + 1 cycles ago, so the last element is the
    write due now. buffers[s] lists the buffered writes of slot s, oldest
    first.
    """

    # reads that meet a pending write of their own channel
    stale = []
    for read, pipe, buffer in zip(reads, pipes, buffers):
        if read is None:
            continue
        for entry in pipe + buffer:
            if entry is not None and entry[1] == read[1]:
                stale.append(read)
                break

    # service: read, oldest buffered write, due write
    written = []
    new_pipes = []
    new_buffers = []
    for slot in range(SLOTS):
        read = reads[slot]
        pipe = pipes[slot]
        buffer = list(buffers[slot])
        due = pipe[-1]
        if due is not None and due[0] is HOME:
            written.append(due)
            due = None
        for bank in (2 * slot, 2 * slot + 1):
            if read is not None and read[0] == bank:
                continue
            for index, entry in enumerate(buffer):
                if entry[0] == bank:
                    written.append(entry)
                    del buffer[index]
                    break
            else:
                if due is not None and due[0] == bank:
                    written.append(due)
                    due = None
        if due is not None:
            buffer.append(due)
        new_pipes.append((read,) + pipe[:-1])
        new_buffers.append(tuple(buffer))

    return Step(tuple(new_pipes), tuple(new_buffers), written, stale)
