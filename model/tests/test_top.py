# =============================================================================
# test_top.py -- reference subtraction and registers
# =============================================================================

from das_model import top
from das_model.fiber import Beat
from das_model.top import Reference, Subtraction


def lanes(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def apply(reference, pairs):
    subtraction = Subtraction()
    subtraction.deliver(0, reference)
    out = []
    for index, (low, high) in enumerate(pairs):
        beat = subtraction.apply(Beat(int(index == 0), lanes(low, high), index), 10 + index)
        out.append((top.engine.signed(beat.phase, 16), top.engine.signed(beat.phase >> 16, 16)))
    return out


def test_worked_subtraction_with_saturation():
    # window of pairs 1 and 2: sum 146, mean (146 + 2) >> 2 = 37
    pairs = [(5, 6), (100, -7), (3, 50), (32767, -32768), (37, 0)]
    assert apply(Reference(True, 1, 1), pairs) == [(5, 6), (100, -7), (3, 50), (32730, -32768), (0, -37)]


def test_mean_rounds_toward_minus_infinity_after_adding_half():
    # sum -147: (-147 + 1) >> 1 = -73 and (-147 + 2) >> 2 = -37
    pairs = [(-100, -47), (0, 0)]
    assert apply(Reference(True, 0, 0), pairs) == [(-100, -47), (73, 73)]
    assert apply(Reference(True, 0, 1), pairs + [(10, 10)]) == [(-100, -47), (0, 0), (47, 47)]


def test_pair_across_half_turn_has_linear_mean():
    pairs = [(0x7F00, -0x7F00), (1000, -1000)]
    assert apply(Reference(True, 0, 0), pairs) == pairs


def test_incomplete_or_disabled_window_passes():
    pairs = [(n, -n) for n in range(6)]
    assert apply(Reference(True, 5, 2), pairs) == pairs
    assert apply(Reference(False, 0, 0), pairs) == pairs


def test_window_restarts_at_every_pulse():
    subtraction = Subtraction()
    subtraction.deliver(0, Reference(True, 0, 0))
    first = [subtraction.apply(Beat(p, lanes(v, v), 0), 0) for p, v in ((1, 100), (0, 0))]
    second = [subtraction.apply(Beat(p, lanes(v, v), 0), 0) for p, v in ((1, -100), (0, 0))]
    assert first[1].phase == lanes(-100, -100)
    assert second[1].phase == lanes(100, 100)


def test_line_encoding_round_trip():
    fibers = [(1, 0, 0x12345678ABCDEF), (0, 1, 0), (1, 1, (1 << 56) - 1), (0, 0, 5)]
    value = top.encode_line(fibers, core_reset=True)
    assert value < 1 << 234
    assert top.decode_line(value) == (fibers, 1, 0)
    assert len("%0*x" % (top.LINE_DIGITS, value)) == top.LINE_DIGITS


IDLE = [(0, 0, 0)] * top.FIBERS
HOPS = list(range(top.FIBERS)) + [top.TOP_HOP]


def status_reads(ring, core_reset=range(0), ring_reset=range(0), length=600):
    lines = [top.encode_line(IDLE, line in core_reset, line in ring_reset) for line in range(length)]
    outcome = top.simulate(lines, ring, timing="early")
    return [entry.data for entry in outcome.reads if entry.address == top.STATUS]


def reads_at(line):
    return [top.RingEntry(line + hop, hop, top.STATUS, None, "r") for hop in HOPS]


def test_frame_error_set_at_every_node_whatever_its_hop():
    for hop in (0, 3, top.TOP_HOP, 5, 0xFF):
        ring = reads_at(20) + [top.RingEntry(40, hop, 0x05, None, "f")] + reads_at(60)
        assert status_reads(ring) == [0] * 5 + [top.FRAME_ERROR] * 5


def test_frame_error_cleared_by_write_one_to_its_own_node():
    ring = [top.RingEntry(20, 1, 0x00, None, "f"),
            top.RingEntry(30, 2, top.STATUS, 0xFB, "w"),
            top.RingEntry(40, 5, top.STATUS, 0x04, "w"),
            top.RingEntry(50, 0, 0x06, 0x04, "w"),
            top.RingEntry(60, 3, top.STATUS, 0x04, "w")] + reads_at(80)
    assert status_reads(ring) == [4, 4, 4, 0, 4]
    ring += [top.RingEntry(100, hop, top.STATUS, 0xFF, "w") for hop in HOPS] + reads_at(120)
    assert status_reads(ring)[5:] == [0] * 5


def test_frame_error_kept_by_core_reset_cleared_by_ring_reset():
    ring = [top.RingEntry(20, 0, 0x00, None, "f")] + reads_at(100) + reads_at(300)
    assert status_reads(ring, core_reset=range(50, 90)) == [top.FRAME_ERROR] * 10
    assert status_reads(ring, ring_reset=range(200, 240)) == [top.FRAME_ERROR] * 5 + [0] * 5


def test_frame_during_ring_reset_sets_nothing():
    ring = [top.RingEntry(220, 0, 0x00, None, "f")] + reads_at(300)
    assert status_reads(ring, ring_reset=range(200, 240)) == [0] * 5


def test_core_release_during_ring_reset_waits_for_the_ring():
    lines = [top.encode_line(IDLE, line in range(50, 60), line in range(40, 200)) for line in range(600)]
    outcome = top.simulate(lines, [], timing="early")
    for hop in HOPS:
        assert [event for event, _ in outcome.busy[hop]] == [0, 0, 200]
