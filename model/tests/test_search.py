# =============================================================================
# test_search.py -- write buffer search, with and without the cancel rule
# =============================================================================

import search_write_buffer as search
from das_model import engine


def test_depth_is_enough_with_cancel_rule():
    result = search.search(32, 48, True, 400, 8)
    assert result["closed"]
    assert max(result["deepest"]) <= engine.BUFFER_DEPTH
    assert result["stale"] is None


def test_buffer_grows_without_cancel_rule():
    result = search.search(32, 40, False, 140, 4)
    cycles = {occupancy: cycle for occupancy, (cycle, _) in result["deepest"].items()}
    assert cycles[3] <= 100
    assert cycles[4] - cycles[3] == 33


def test_pattern_text_folds_repeated_pulses():
    labels = ["S1"] + ["."] * 32 + ["S1"] + ["."] * 32 + ["S1"] + ["."] * 32 + ["_", "_"]
    assert search.describe(labels) == "(S1 .x32)x3 _x2"
