# =============================================================================
# __init__.py -- Bixbyite-DAS reference model
# =============================================================================

from .cordic import phase
from .engine import LATENCY, BUFFER_DEPTH, update, prime, bank_of, address_of, schedule_step
from .fiber import Beat, Config, Fiber, RESET_CONFIG
from .top import RingEntry, encode_line, decode_line, simulate
