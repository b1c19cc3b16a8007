# =============================================================================
# test_generator.py -- case generator output and its checks
# =============================================================================

import filecmp
import os
import re

import generate_cases as generator
from das_model import top
from das_model.stimulus import Scene

CASES = os.path.join(generator.ROOT, "tests", "cases")


def committed_latency():
    with open(os.path.join(CASES, "README.rst")) as handle:
        return int(re.search(r"--latency (\d+)", handle.read()).group(1))


def same_folders(written, reference):
    """Every file the generator wrote matches the one of the same name in reference."""
    for name in sorted(os.listdir(written)):
        if os.path.isdir(os.path.join(written, name)):
            assert sorted(os.listdir(os.path.join(written, name))) == \
                sorted(os.listdir(os.path.join(reference, name))), name
            same_folders(os.path.join(written, name), os.path.join(reference, name))
        else:
            assert filecmp.cmp(os.path.join(written, name), os.path.join(reference, name), shallow=False), name


def test_generator_is_deterministic(tmp_path):
    for folder in ("first", "second"):
        assert generator.main(["--output", str(tmp_path / folder), "--only", "short_pulse", "reference"]) == 0
    same_folders(tmp_path / "first", tmp_path / "second")


def test_committed_cases_are_current(tmp_path):
    assert generator.main(["--output", str(tmp_path), "--latency", str(committed_latency())]) == 0
    same_folders(tmp_path, CASES)


# -----------------------------------------------------------------------------
# The generator's checks reject bad cases
# -----------------------------------------------------------------------------

def small_case(start=450):
    case = generator.Case("bad", "bad", seed=99)
    for track in case.tracks:
        track.until(start)
    return case


def test_pulse_start_soon_after_write_is_rejected():
    case = small_case(300)
    case.write(100, 0, 0x04, 9)
    track = case.tracks[0]
    for _ in range(4):
        track.pulse(Scene(1), 64)
    _, problems = generator.check(case, case.lines(), 40)
    assert any("within 400 lines of the write" in problem for problem in problems)
    assert any("depend on transfer timing" in problem for problem in problems)


def test_status_read_near_short_pulse_change_is_rejected():
    case = small_case()
    track = case.tracks[1]
    track.pulse(Scene(2), 40, flags_at=(10,))
    track.pulse(Scene(2), 40)
    case.read(470, 1, 0x05)
    _, problems = generator.check(case, case.lines(), 40)
    assert any("near a SHORT_PULSE change" in problem for problem in problems)


def test_ring_entries_too_close_are_rejected():
    case = small_case()
    case.ring.append(top.RingEntry(100, 0, 0x07, None, "r"))
    case.ring.append(top.RingEntry(120, 1, 0x07, None, "r"))
    _, problems = generator.check(case, case.lines(), 40)
    assert any("too close" in problem for problem in problems)


# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

def parked_case():
    """Two pulses, three more in test mode with other phases, then two more."""
    case = small_case()
    track = case.tracks[0]
    for _ in range(2):
        track.pulse(Scene(4), 40)
        track.idle(4, flags=0)
    rise = len(track) + generator.DRAIN_LINES
    track.until(rise + generator.DRAIN_LINES)
    for _ in range(3):
        track.pulse(Scene(5, drift=0.4), 40)
        track.idle(4, flags=0)
    fall = len(track) + generator.DRAIN_LINES
    case.test_mode(rise, fall - rise)
    track.until(fall + generator.DRAIN_LINES)
    for _ in range(2):
        track.pulse(Scene(4), 40)
        track.idle(4, flags=0)
    return case, rise, fall


def test_banks_are_kept_through_test_mode():
    case, rise, fall = parked_case()
    lines = case.lines()
    outcome, problems = generator.check(case, lines, 40)
    assert problems == []

    # the same lines with the test-mode pulses taken out
    idle = [value & ~(1 << generator.TEST_MODE_BIT) & ~(1 << 57) if rise <= line < fall
            else value for line, value in enumerate(lines)]
    without = top.simulate(idle, case.ring, 40)
    after = [beat for beat in outcome.beats[0] if beat.line >= fall]
    assert len(after) == 80
    assert after == [beat for beat in without.beats[0] if beat.line >= fall]

    # and they differ when the banks are written in test mode
    unparked = top.simulate(lines, case.ring, 40)
    assert after != [beat for beat in unparked.beats[0] if beat.line >= fall]


def test_sample_just_before_test_mode_is_rejected():
    case = small_case()
    track = case.tracks[0]
    track.pulse(Scene(6), 40)
    case.test_mode(len(track) + 10, 100)
    track.until(len(track) + 200)
    _, problems = generator.check(case, case.lines(), 40)
    assert any("before test_mode changes" in problem for problem in problems)


def test_beat_in_test_mode_window_is_rejected():
    case, rise, fall = parked_case()
    track = case.tracks[0]
    del track.lines[fall:]
    track.pulse(Scene(4), 40)
    _, problems = generator.check(case, case.lines(), 40)
    assert any("inside the test-mode window" in problem for problem in problems)
