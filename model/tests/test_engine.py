# =============================================================================
# test_engine.py -- phase engine equations and bank schedule
# =============================================================================

from das_model import engine
from das_model.engine import pack, prime, unpack, update


def run(phases, shift):
    word = prime(phases[0])
    results = []
    for phase in phases[1:]:
        word, result = update(word, phase & 0xFFFF, shift)
        results.append(result)
    return word, results


# -----------------------------------------------------------------------------
# Update equations
# -----------------------------------------------------------------------------

def test_channel_at_rest_gives_zero_after_priming():
    for phase in (0x0000, 0x4000, 0x8000, 0xC123):
        _, results = run([phase] * 6, 4)
        assert results == [0] * 5


def test_first_result_is_the_phase_step():
    for step in (1, -1, 0x1234, -0x1234, 0x7FFF, -0x8000):
        _, results = run([0x4000, 0x4000 + step], 7)
        assert results == [step]


def test_difference_wraps_to_the_short_way():
    _, results = run([0x7000, 0x9000], 0)
    assert results == [0x2000]
    _, results = run([0x1000, 0xF000], 0)
    assert results == [-0x2000]


def test_worked_example_with_shift_four():
    # prime at 0, step 0x100, then rest
    # O' = 0x100, y = 0x1000, S' = 0x100, r = 0x100
    # O' = 0x100, y = 0x0F00, S' = 0x1F0, r = 0xF0
    word, results = run([0, 0x100, 0x100], 4)
    assert results == [0x100, 0xF0]
    assert unpack(word) == (0x100, 0x100, 0x1F0)


def test_result_saturates_without_wrapping():
    # y = 0x7FFFF8, so y + 8 needs a 25th bit
    word = pack(0, 0x7FFFF8 >> 4, 0)
    _, result = update(word, 0, 15)
    assert result == 32767
    word = pack(0, 0x800000 >> 4, 0)
    _, result = update(word, 0, 15)
    assert result == -32768


def test_offset_overflow_causes_no_step():
    # a quarter turn per pulse for 1,100 pulses: O wraps after 1,024
    _, results = run([0x4000 * n for n in range(1101)], 0)
    assert set(results) == {0x4000}

    # 1/32 turn per pulse at K = 3 settles at 16,384 and stays through the wrap at 8,192 pulses
    for sign in (1, -1):
        _, results = run([sign * 0x800 * n for n in range(9001)], 3)
        settled = results[200:]
        assert max(abs(result - sign * 16384) for result in settled) <= 1


def test_filter_state_overflow_causes_no_step():
    # 64 per pulse at K = 8 settles at 16,384; S gains 1,024 a pulse and wraps every 16,384 pulses
    _, results = run([64 * n for n in range(20001)], 8)
    settled = results[5000:]
    assert max(abs(result - 16384) for result in settled) <= 1


# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

def test_bank_map_holds_every_channel_once():
    places = {(engine.bank_of(channel), engine.address_of(channel)) for channel in range(2048)}
    assert len(places) == 2048
    assert all(0 <= address < 512 for _, address in places)
    assert [engine.bank_of(channel) for channel in range(8)] == [0, 2, 1, 3, 0, 2, 1, 3]


# -----------------------------------------------------------------------------
# Bank schedule
# -----------------------------------------------------------------------------

def read(channel):
    return (engine.bank_of(channel), channel, "data %d" % channel)


def cycle(pipes, buffers, slot0=None, slot1=None, cancel=True):
    return engine.schedule_step(pipes, buffers, [slot0, slot1], cancel)


def test_write_lands_latency_after_its_read():
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(0))
    for _ in range(engine.LATENCY - 1):
        step = cycle(step.pipes, step.buffers)
        assert step.written == []
    step = cycle(step.pipes, step.buffers)
    assert step.written == [read(0)]


def test_read_wins_and_write_waits_one_cycle():
    # channel 0 read at cycle 0, three gaps, channels 2 and 4 at cycles 4 and 5
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(0))
    for _ in range(3):
        step = cycle(step.pipes, step.buffers)
    step = cycle(step.pipes, step.buffers, read(2))
    step = cycle(step.pipes, step.buffers, read(4))
    assert step.written == []
    assert step.buffers[0] == (read(0),)
    step = cycle(step.pipes, step.buffers, read(6))
    assert step.written == [read(0)]
    assert step.buffers[0] == ()


def test_buffered_write_goes_before_due_write():
    pipes = ((None, None, None, None, read(4)), (None,) * 5)
    buffers = ((read(0),), ())
    step = engine.schedule_step(pipes, buffers, [None, None])
    assert step.written == [read(0)]
    assert step.buffers[0] == (read(4),)


def test_second_read_of_a_bank_cancels_the_earlier_beat():
    # the last beat of a pulse reads banks 0 and 2, the next pulse reads them again at once
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(64), read(65))
    step = cycle(step.pipes, step.buffers, read(0), read(1))
    assert step.cancelled == [read(64), read(65)]
    written = []
    for _ in range(engine.LATENCY + 2):
        step = cycle(step.pipes, step.buffers)
        written += step.written
    assert written == [read(0), read(1)]


def test_read_of_other_bank_cancels_nothing():
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(66), read(67))
    step = cycle(step.pipes, step.buffers, read(0), read(1))
    assert step.cancelled == []


def test_stale_read_is_reported():
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(8))
    step = cycle(step.pipes, step.buffers)
    step = cycle(step.pipes, step.buffers, read(8))
    assert step.stale == [read(8)]
