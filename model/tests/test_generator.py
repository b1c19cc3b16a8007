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
