# =============================================================================
# test_cordic.py -- arctangent against the table and atan2
# =============================================================================

import math
import random

from das_model import cordic


def error(x, y):
    exact = math.atan2(y, x) / (2 * math.pi) * 65536
    return abs((cordic.phase(x, y) - exact + 32768) % 65536 - 32768)


def test_table_as_specified():
    assert cordic.ANGLES == [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                             652, 326, 163, 81, 41, 20, 10, 5]


def test_axes():
    big = 1 << 30
    assert cordic.phase(big, 0) == 0
    assert cordic.phase(0, big) == 0x4000
    assert cordic.phase(-big, 0) == 0x8000
    assert cordic.phase(0, -big) == 0xC000
    assert cordic.phase(big, big) == 0x2000


def test_zero_input_gives_sum_of_table():
    assert cordic.phase(0, 0) == (sum(cordic.ANGLES) + 8) >> 4
    assert cordic.phase(0, 0) == 0x4707


def test_within_bound_of_atan2():
    generator = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        radius = 2 ** generator.uniform(16, 31)
        angle = generator.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(angle))
        y = int(radius * math.sin(angle))
        worst = max(worst, error(x, y))
    assert worst <= 1.5


def test_extreme_inputs_do_not_overflow():
    low = -(1 << 31)
    high = (1 << 31) - 1
    for x, y in ((low, low), (low, high), (high, low), (high, high), (low, 0), (0, low)):
        assert error(x, y) <= 1.5
