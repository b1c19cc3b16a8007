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


# -----------------------------------------------------------------------------
# Range of x and the edge products of the case generator
# -----------------------------------------------------------------------------

def trace(x, y, forced=None):
    """Phase and every x of the steps, with forced = (step, bit) set in x as the subtraction reads it."""
    x = cordic.wrap(x, cordic.XY_BITS)
    y = cordic.wrap(y, cordic.XY_BITS)
    z = 0
    if x < 0:
        x, y, z = cordic.wrap(-x, cordic.XY_BITS), cordic.wrap(-y, cordic.XY_BITS), 1 << 19
    seen = [x]
    for i in range(cordic.STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + cordic.ANGLES[i]
        else:
            read = x | (1 << forced[1]) if forced and forced[0] == i else x
            x, y, z = read - (y >> i), y + (x >> i), z - cordic.ANGLES[i]
        x = cordic.wrap(x, cordic.XY_BITS)
        y = cordic.wrap(y, cordic.XY_BITS)
        z &= (1 << cordic.ANGLE_BITS) - 1
        seen.append(x)
    return ((z + 8) >> 4) & 0xFFFF, seen


def test_trace_matches_model():
    generator = random.Random(5)
    for _ in range(2000):
        x = generator.randint(-(1 << 30), 1 << 30)
        y = generator.randint(-(1 << 30), 1 << 30)
        assert trace(x, y)[0] == cordic.phase(x, y)


def test_x_stays_positive_below_2_32():
    # averaged sums lie within 2^30 in each part (8 products of 2^27)
    edge = 1 << 30
    inputs = [(a, b) for a in (-edge, -edge + 1, 0, edge) for b in (-edge, 0, edge)]
    generator = random.Random(6)
    inputs += [(generator.randint(-edge, edge), generator.randint(-edge, edge)) for _ in range(5000)]
    for x, y in inputs:
        assert all(0 <= value < 1 << 32 for value in trace(x, y)[1])


def test_edge_products_turn_on_bit_7_of_x_in_step_13():
    from generate_cases import EDGE_PRODUCTS
    from das_model.fiber import product
    for sample, delayed in EDGE_PRODUCTS:
        x, y = product(sample, delayed)
        assert trace(x, y, forced=(13, 7))[0] != cordic.phase(x, y)
