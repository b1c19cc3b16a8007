# =============================================================================
# test_cases.py -- the committed cases show what they are written for
# =============================================================================

import os

import generate_cases as generator
from das_model import top
from das_model.fiber import split_lane

CASES = os.path.join(generator.ROOT, "tests", "cases")


def beats(case, fiber):
    with open(os.path.join(CASES, case, "expect_f%d.txt" % fiber)) as handle:
        return [(int(pulse), int(phase, 16), int(line)) for pulse, phase, line in
                (text.split() for text in handle)]


def per_pulse(case, fiber):
    counts = []
    for pulse, _, _ in beats(case, fiber):
        if pulse:
            counts.append(0)
        counts[-1] += 1
    return counts


def reads(case):
    with open(os.path.join(CASES, case, "ring.txt")) as handle:
        entries = [text.split() for text in handle]
    return [(int(hop, 16), int(address, 16), int(data, 16)) for _, hop, address, data, kind in entries if kind == "r"]


def stimulus(case):
    with open(os.path.join(CASES, case, "stimulus.hex")) as handle:
        return [int(text, 16) for text in handle]


def test_every_case_is_small_enough():
    total = 0
    for build in generator.CASES:
        with open(os.path.join(CASES, build().name, "case.txt")) as handle:
            lines = int(handle.readline().split("=")[1])
        assert lines <= 6000
        total += lines
    assert total <= 40000
    assert len(generator.CASES) <= 12


def test_workload_streams_two_channels_a_cycle():
    for fiber in range(top.FIBERS):
        lines = [line for _, _, line in beats("workload", fiber)]
        longest = run = 1
        for before, after in zip(lines, lines[1:]):
            run = run + 1 if after == before + 1 else 1
            longest = max(longest, run)
        assert longest >= 2048


def test_back_to_back_odd_pulses_keep_every_beat():
    assert per_pulse("back_to_back", 0) == [625, 625, 625, 45, 45, 47, 47, 47]
    assert per_pulse("back_to_back", 1) == [33] * 70 + [45, 45, 47, 47]
    assert per_pulse("back_to_back", 2)[:31] == [33] * 30 + [625]


def test_spaced_pulses_keep_every_channel():
    assert per_pulse("spacing", 0) == [1, 1]
    assert per_pulse("spacing", 1) == [1023, 40]
    assert per_pulse("spacing", 2) == [1023, 40]
    assert set(per_pulse("spacing", 3)) == {1}


def test_odd_pulses_stream_and_keep_every_beat():
    lines = stimulus("odd_pulses")
    for fiber in range(top.FIBERS):
        starts = pulse_starts("odd_pulses", fiber)
        assert [after - before for before, after in zip(starts, starts[1:])][:9] == [33] * 9
        assert all(top.decode_line(value)[0][fiber][0] for value in lines[starts[0]:starts[9]])
    assert per_pulse("odd_pulses", 0) == [33] * 21
    assert per_pulse("odd_pulses", 1) == [33] * 21
    assert per_pulse("odd_pulses", 2) == [33] * 10 + [1023, 1023]
    assert per_pulse("odd_pulses", 3) == [33] * 10 + [1023, 1023]
    assert [data for _, address, data in reads("odd_pulses") if address == top.STATUS] == [0] * 4


def test_lone_channel_result_after_the_short_pulse():
    for fiber in range(top.FIBERS):
        counts = per_pulse("lone_channel", fiber)
        assert set(counts) == {32, 40}
        results = []
        index = 0
        for count in counts:
            if count == 40:
                results.append(beats("lone_channel", fiber)[index + 32][1] & 0xFFFF)
            index += count
        assert len(set(results)) == len(results) >= 5


def test_lone_channel_gives_no_beat():
    assert per_pulse("average", 0) == [500, 500]


def test_short_pulse_status_set_then_cleared():
    status = [data for hop, address, data in reads("short_pulse") if hop == 0 and address == 0x05]
    assert status == [1, 0]
    assert (0, 0x07, 0xD1) in reads("short_pulse")
    assert (4, 0x07, 0xD0) in reads("short_pulse")
    assert (3, 0x00, 0x1F) in reads("gauge")


def test_reference_review_pair_and_saturation():
    first = [phase for _, phase, _ in beats("reference", 0)][:64]
    assert first[4] == 0x81007F00
    values = {phase for _, phase, _ in beats("reference", 1)}
    assert 0x80008000 in values
    values = {phase for _, phase, _ in beats("reference", 2)}
    assert 0x7FFF7FFF in values


def test_priming_after_core_reset_and_configuration_change():
    assert per_pulse("priming", 0) == [700, 720]
    assert per_pulse("priming", 1) == [128, 128, 60, 128, 40, 128]


def writes(case):
    with open(os.path.join(CASES, case, "ring.txt")) as handle:
        entries = [text.split() for text in handle]
    return [(int(line), int(hop, 16), int(address, 16)) for line, hop, address, _, kind in entries if kind == "w"]


def resets(case):
    lines = [index for index, value in enumerate(stimulus(case)) if value >> top.CORE_RESET_BIT & 1]
    runs = []
    for line in lines:
        if runs and runs[-1][1] == line:
            runs[-1][1] = line + 1
        else:
            runs.append([line, line + 1])
    return runs


def pulse_starts(case, fiber):
    return [index for index, value in enumerate(stimulus(case))
            if top.decode_line(value)[0][fiber][:2] == (1, 1)]


def test_priming_reset_outlasts_the_fresh_copy_start():
    # the ring side starts the fresh copy about 10 lines into the reset
    start, end = resets("priming")[-1]
    assert end - start >= 40
    written = writes("priming")
    assert {hop for _, hop, _ in written} == {0, 1, 2, 3, top.TOP_HOP}
    assert all(line < start for line, _, _ in written)


def test_reference_switched_off_in_mid_pulse():
    late = [(line, address) for line, hop, address in writes("reference") if hop == top.TOP_HOP][-4:]
    assert sorted(address for _, address in late) == [0x12, 0x16, 0x1A, 0x1E]
    for fiber in range(top.FIBERS):
        starts = pulse_starts("reference", fiber)
        for line, _ in late:
            begin = max(start for start in starts if start <= line)
            end = min(start for start in starts if start > line)
            assert line - begin >= 100 and end - line > 400 + 300


def test_edge_products_on_every_fiber_and_lane():
    lines = [top.decode_line(value)[0] for value in stimulus("back_to_back")]
    for fiber in range(top.FIBERS):
        samples = []
        for fibers in lines:
            valid, _, iq = fibers[fiber]
            if valid:
                samples += [split_lane(iq, 0), split_lane(iq, 1)]
        for sample, delayed in generator.EDGE_PRODUCTS:
            places = [n for n in range(1, len(samples)) if samples[n] == sample and samples[n - 1] == delayed]
            assert {n % 2 for n in places} == {0, 1}


def test_core_reset_start_on_first_accepted_line():
    lines = stimulus("core_reset")
    resets = [index for index, value in enumerate(lines) if value >> top.CORE_RESET_BIT & 1]
    release = resets[-1] + 1
    for value in lines[release - 3:release + 3]:
        fibers, _, _ = top.decode_line(value)
        assert all(fibers[fiber][0] and fibers[fiber][1] for fiber in (0, 1, 3))
    fibers, _, _ = top.decode_line(lines[release + 2])
    assert not fibers[2][0]
    status = [data for hop, address, data in reads("core_reset") if address == 0x05]
    assert status == [1, 1, 0, 0]


def test_ring_reset_returns_registers_to_reset_values():
    assert reads("ring_reset")[:2] == [(0, 0x00, 0x04), (2, 0x04, 0x07)]
    assert reads("ring_reset")[2:7] == [(0, 0x00, 0x00), (1, 0x00, 0x00), (2, 0x04, 0x04), (4, 0x1E, 0x00),
                                        (0, 0x01, 0x00)]


def test_core_alone_runs_under_reset_values():
    lines = stimulus("core_alone")
    core = {index for index, value in enumerate(lines) if value >> top.CORE_RESET_BIT & 1}
    ring = {index for index, value in enumerate(lines) if value >> top.RING_RESET_BIT & 1}
    releases = sorted(line + 1 for line in core if line + 1 not in core)
    assert len(releases) == 3 and all(release in ring for release in releases)
    assert reads("core_alone") == []
    for release in releases[1:]:
        end = min(line for line in range(release, len(lines)) if line not in ring)
        for fiber in range(top.FIBERS):
            starts = [line for line in range(release, end) if top.decode_line(lines[line])[0][fiber][:2] == (1, 1)]
            assert len(starts) >= 3
    assert per_pulse("core_alone", 0)[:2] == [1024, 1024]


def test_back_to_back_buffered_writes_retire_at_once():
    # A slot never reads one bank in two consecutive cycles, so a buffered write
    # retires in the cycle after it enters.
    case = next(build() for build in generator.CASES if build.__name__ == "case_back_to_back")
    buffered = set()
    held = []
    before = {}

    def trace(fiber, line, step):
        for slot in range(2):
            buffer = before.get(fiber.index, ((), ()))[slot]
            if step.buffers[slot]:
                buffered.add((fiber.index, slot))
            if buffer and buffer[0] in step.buffers[slot]:
                held.append((fiber.index, slot, line))
        before[fiber.index] = step.buffers

    top.simulate(case.lines(), case.ring, 34, "early", trace=trace)
    assert buffered == {(fiber, slot) for fiber in range(top.FIBERS) for slot in range(2)}
    assert held == []
