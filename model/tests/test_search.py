# =============================================================================
# test_search.py -- write buffer search, pair 0 at home and in a bank
# =============================================================================

import search_write_buffer as search
from das_model import engine


def test_depth_is_enough_with_pair_zero_at_home():
    result = search.search(32, 48, 400, 8)
    assert result["closed"]
    assert max(result["deepest"]) <= engine.BUFFER_DEPTH
    assert result["stale"] is None
    assert result["held"] is None


def test_buffer_grows_with_pair_zero_in_a_bank():
    result = search.search(32, 40, 140, 4, bank_of=engine.mapped_bank)
    assert not result["closed"]
    cycles = {occupancy: cycle for occupancy, (cycle, _) in result["deepest"].items()}
    assert cycles[3] <= 100
    assert cycles[4] - cycles[3] == 33
    assert result["deepest"][4][1] == "(S1 .x32)x4 S1"
    assert result["held"] is not None


def test_pattern_text_folds_repeated_pulses():
    labels = ["S1"] + ["."] * 32 + ["S1"] + ["."] * 32 + ["S1"] + ["."] * 32 + ["_", "_"]
    assert search.describe(labels) == "(S1 .x32)x3 _x2"
