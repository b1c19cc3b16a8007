#!/usr/bin/env python3
# =============================================================================
# search_write_buffer.py -- exhaustive search of engine read patterns
# =============================================================================

import argparse
import sys
import time

from das_model import engine

AVERAGES = (1, 2, 4, 8)
BEFORE_FIRST_PULSE = None


def reads_of(average, beat, truncated, primed, bank_of):
    """Reads of both slots for one valid beat of a pulse.

    The third element of a read tells whether its channel is primed, so that
    its read data is not used.
    """
    reads = [None] * engine.SLOTS
    if truncated:
        return reads
    for lane in range(2):
        number = 2 * beat + lane
        if (number + 1) % average == 0:
            channel = number // average
            reads[channel & 1] = (bank_of(channel), channel, primed)
    return reads


def may_truncate(average, beat):
    """Whether the channels done after this beat can be all of a pulse (2 x PAIRS)."""
    done = (2 * beat + 2) // average
    return done >= 2 and done % 2 == 0


def moves(state, shortest, longest, bank_of):
    """Yields (label, reads, next input state) for every input of one cycle.

    A pulse that starts with a new M has a configuration applied, so all its
    channels are primed. A pulse with the same M is taken as unprimed.
    """
    average, beat, truncated, primed = state

    yield "_", [None] * engine.SLOTS, state

    if average is not BEFORE_FIRST_PULSE and beat < longest:
        reads = reads_of(average, beat, truncated, primed, bank_of)
        yield ".", reads, (average, beat + 1, truncated, primed)
        if not truncated and may_truncate(average, beat):
            yield ",", reads, (average, beat + 1, True, primed)

    if average is BEFORE_FIRST_PULSE or beat >= shortest:
        for new in AVERAGES:
            applied = new != average
            reads = reads_of(new, 0, False, applied, bank_of)
            yield "S%d" % new, reads, (new, 1, False, applied)
            if may_truncate(new, 0):
                yield "S%d," % new, reads, (new, 1, True, applied)


def describe(labels):
    """Run-length text of an input pattern, with repeated pulses folded."""
    runs = []
    for label in labels:
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    words = [label if count == 1 else "%sx%d" % (label, count) for label, count in runs]

    # fold repeats of a start followed by its beats
    folded = []
    index = 0
    while index < len(words):
        pair = words[index:index + 2]
        count = 1
        while len(pair) == 2 and words[index + 2 * count:index + 2 * count + 2] == pair:
            count += 1
        if count > 2:
            folded.append("(%s)x%d" % (" ".join(pair), count))
            index += 2 * count
        else:
            folded.append(words[index])
            index += 1
    return " ".join(folded)


def search(shortest, longest, horizon, cap, latency=engine.LATENCY, bank_of=engine.bank_of):
    start = ((BEFORE_FIRST_PULSE, 0, False, True), engine.empty_pipes(latency), engine.empty_buffers())
    parent = {start: None}
    layer = [start]
    deepest = {}
    stale = None
    primed_stale = None
    held = None
    pruned = False
    transitions = 0
    depth = 0

    while layer and depth < horizon:
        depth += 1
        following = []
        for state in layer:
            inputs, pipes, buffers = state
            for label, reads, new_inputs in moves(inputs, shortest, longest, bank_of):
                step = engine.schedule_step(pipes, buffers, reads)
                transitions += 1
                occupancy = max(len(buffer) for buffer in step.buffers)
                new = (new_inputs, step.pipes, step.buffers)

                # a stale read belongs to the transition, so it is checked before merging states
                if stale is None and any(not read[2] for read in step.stale):
                    stale = (depth, state, label)
                if primed_stale is None and any(read[2] for read in step.stale):
                    primed_stale = (depth, state, label)
                if held is None and any(before and before[0] in after for before, after in zip(buffers, step.buffers)):
                    held = (depth, state, label)
                if new in parent:
                    continue
                parent[new] = (state, label)
                if occupancy not in deepest:
                    deepest[occupancy] = (depth, new)
                if occupancy <= cap:
                    following.append(new)
                else:
                    pruned = True
        layer = following

    def pattern(state, last=None):
        labels = [] if last is None else [last]
        while parent[state] is not None:
            state, label = parent[state]
            labels.append(label)
        return describe(reversed(labels))

    return {
        "states": len(parent),
        "transitions": transitions,
        "closed": not layer and not pruned,
        "depth": depth,
        "deepest": {occupancy: (cycle, pattern(state)) for occupancy, (cycle, state) in sorted(deepest.items())},
        "stale": None if stale is None else (stale[0], pattern(stale[1], stale[2])),
        "primed stale": None if primed_stale is None else (primed_stale[0], pattern(primed_stale[1], primed_stale[2])),
        "held": None if held is None else (held[0], pattern(held[1], held[2])),
    }


def main():
    parser = argparse.ArgumentParser(description="Searches every read pattern of the phase engine for the "
                                                 "largest write buffer occupancy.")
    parser.add_argument("--shortest", type=int, default=32, help="fewest beats from one pulse start to the next")
    parser.add_argument("--longest", type=int, default=48, help="most beats from one pulse start to the next")
    parser.add_argument("--horizon", type=int, default=400, help="most cycles searched")
    parser.add_argument("--cap", type=int, default=8, help="occupancy past which a pattern is not followed")
    parser.add_argument("--latency", type=int, default=engine.LATENCY, help="cycles from a read to its write")
    parser.add_argument("--pair-zero-in-bank", action="store_true",
                        help="keep pair 0 in banks 0 and 2, as release 2.0 did, with no beat cancelled")
    arguments = parser.parse_args()

    bank_of = engine.mapped_bank if arguments.pair_zero_in_bank else engine.bank_of
    began = time.time()
    result = search(arguments.shortest, arguments.longest, arguments.horizon, arguments.cap,
                    arguments.latency, bank_of)
    seconds = time.time() - began

    print("Write buffer search, L = %d, pair 0 %s, no beat cancelled"
          % (arguments.latency, "in banks 0 and 2" if arguments.pair_zero_in_bank else "in home registers"))
    print("  inputs     valid gaps anywhere, pulse starts %d to %d beats apart, M of 1, 2, 4 or 8 chosen"
          % (arguments.shortest, arguments.longest))
    print("             at every start, the channels of a pulse ending after any even count")
    print("  patterns   S1 to S8: pulse start with that M, '.': beat, ',': beat with the last channel,")
    print("             '_': valid gap")
    print("  states     %d reached, %d transitions, %.0f s" % (result["states"], result["transitions"], seconds))
    if result["closed"]:
        print("  horizon    none: every state was reached within %d cycles, so any length is covered"
              % result["depth"])
    else:
        print("  horizon    %d cycles, patterns not followed past an occupancy of %d"
              % (result["depth"], arguments.cap))
    for occupancy, (cycle, pattern) in result["deepest"].items():
        if occupancy:
            print("  occupancy  %d first after %d cycles: %s" % (occupancy, cycle, pattern))
    largest = max(result["deepest"])
    print("  largest    %d %s in one slot's buffer" % (largest, "entry" if largest == 1 else "entries"))
    if result["held"] is None:
        print("  waits      every buffered write retired in the cycle after it entered the buffer")
    else:
        cycle, pattern = result["held"]
        print("  waits      a buffered write stayed a second cycle after %d cycles: %s" % (cycle, pattern))
    if result["stale"] is None:
        print("  stale      no read of an unprimed channel met a pending write of its own channel")
    else:
        cycle, pattern = result["stale"]
        print("  stale      a read of an unprimed channel met a pending write of its own channel after %d cycles: %s"
              % (cycle, pattern))
    if result["primed stale"] is not None:
        cycle, pattern = result["primed stale"]
        print("  primed     a read of a primed channel, whose data is not used, met a pending write of its own")
        print("             channel after %d cycles: %s" % (cycle, pattern))

    depth_ok = largest <= engine.BUFFER_DEPTH and result["stale"] is None
    print("RESULT %s: depth %d %s" % ("PASS" if depth_ok else "FAIL", engine.BUFFER_DEPTH,
                                       "is sufficient" if depth_ok else "is not sufficient"))
    return 0 if depth_ok else 1


if __name__ == "__main__":
    sys.exit(main())
