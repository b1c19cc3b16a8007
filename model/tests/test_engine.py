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

def test_bank_map_holds_every_channel_but_pair_zero_once():
    places = {(engine.bank_of(channel), engine.address_of(channel)) for channel in range(2, 2048)}
    assert len(places) == 2046
    assert all(0 <= address < 512 for _, address in places)
    assert (0, 0) not in places and (2, 0) not in places
    assert [engine.bank_of(channel) for channel in range(8)] == [engine.HOME, engine.HOME, 1, 3, 0, 2, 1, 3]
    assert [engine.mapped_bank(channel) for channel in range(4)] == [0, 2, 1, 3]


# -----------------------------------------------------------------------------
# Bank schedule
# -----------------------------------------------------------------------------

def read(channel):
    return (engine.bank_of(channel), channel, "data %d" % channel)


def cycle(pipes, buffers, slot0=None, slot1=None):
    return engine.schedule_step(pipes, buffers, [slot0, slot1])


def test_write_lands_latency_after_its_read():
    for channel in (0, 4):
        step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(channel))
        for _ in range(engine.LATENCY - 1):
            step = cycle(step.pipes, step.buffers)
            assert step.written == []
        step = cycle(step.pipes, step.buffers)
        assert step.written == [read(channel)]


def test_read_wins_and_write_waits_one_cycle():
    # channel 4 read at cycle 0, three gaps, channels 2 and 8 at cycles 4 and 5
    step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(4))
    for _ in range(3):
        step = cycle(step.pipes, step.buffers)
    step = cycle(step.pipes, step.buffers, read(2))
    step = cycle(step.pipes, step.buffers, read(8))
    assert step.written == []
    assert step.buffers[0] == (read(4),)
    step = cycle(step.pipes, step.buffers, read(6))
    assert step.written == [read(4)]
    assert step.buffers[0] == ()


def test_buffered_write_goes_before_due_write():
    pipes = ((None, None, None, None, read(8)), (None,) * 5)
    buffers = ((read(4),), ())
    step = engine.schedule_step(pipes, buffers, [None, None])
    assert step.written == [read(4)]
    assert step.buffers[0] == (read(8),)


def test_home_write_never_waits():
    # pair 0 is due while both banks of each slot are busy
    pipes = ((None, None, None, None, read(0)), (None, None, None, None, read(1)))
    buffers = ((read(6),), (read(7),))
    step = engine.schedule_step(pipes, buffers, [read(4), read(5)])
    assert step.written == [read(0), read(6), read(1), read(7)]
    assert step.buffers == ((), ())


def stream(entry, first, count):
    """The last beat of an odd pulse at M = 1, then count beats of the next pulse at once."""
    steps = [cycle(engine.empty_pipes(), engine.empty_buffers(), entry(first), entry(first + 1))]
    for channel in range(0, 2 * count, 2):
        steps.append(cycle(steps[-1].pipes, steps[-1].buffers, entry(channel), entry(channel + 1)))
    return steps


def test_buffered_write_retires_while_pair_zero_is_written_home():
    # channel 8 reads bank 0 as the write of channel 64 falls due, which retires in the next cycle
    steps = stream(read, 64, 12)
    assert steps[5].buffers == ((read(64),), (read(65),))
    assert steps[6].written == [read(0), read(64), read(1), read(65)]
    assert all(step.buffers == ((), ()) for step in steps[6:])


def test_pair_zero_in_a_bank_keeps_the_buffer_full():
    # The due write of channel 0 meets the buffered one in bank 0, so an entry waits in every
    # later cycle of the stream.
    def banked(channel):
        return (engine.mapped_bank(channel), channel, "data %d" % channel)

    steps = stream(banked, 64, 12)
    assert steps[6].written == [banked(64), banked(65)]
    assert steps[6].buffers == ((banked(0),), (banked(1),))
    assert all(len(buffer) == 1 for step in steps[5:] for buffer in step.buffers)


def test_stale_read_is_reported():
    for channel in (0, 8):
        step = cycle(engine.empty_pipes(), engine.empty_buffers(), read(channel))
        step = cycle(step.pipes, step.buffers)
        step = cycle(step.pipes, step.buffers, read(channel))
        assert step.stale == [read(channel)]
