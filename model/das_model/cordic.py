# =============================================================================
# cordic.py -- vectoring arctangent, bit for bit
# =============================================================================

import math

XY_BITS = 34
ANGLE_BITS = 20
PHASE_BITS = 16
STEPS = 16

ANGLES = [int(math.floor(2 ** ANGLE_BITS * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
          for i in range(STEPS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def phase(x, y):
    """Phase of (x, y) in 2^-16 turn, unsigned 16 bits."""
    x = wrap(x, XY_BITS)
    y = wrap(y, XY_BITS)

    # half-turn pre-rotation
    if x < 0:
        x = wrap(-x, XY_BITS)
        y = wrap(-y, XY_BITS)
        z = 1 << (ANGLE_BITS - 1)
    else:
        z = 0

    # micro-rotations
    for i in range(STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        x = wrap(x, XY_BITS)
        y = wrap(y, XY_BITS)
        z &= (1 << ANGLE_BITS) - 1

    return ((z + 8) >> 4) & ((1 << PHASE_BITS) - 1)
