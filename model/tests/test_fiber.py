# =============================================================================
# test_fiber.py -- pulse rules, gauge delay and channel writes
# =============================================================================

from das_model import engine
from das_model.engine import signed
from das_model.fiber import Config, Fiber
from das_model.stimulus import Scene, pack_beat

IDLE = (0, 0, 0)


def beat(scene_samples, index, flag=False):
    return (1, int(flag), pack_beat(scene_samples[2 * index], scene_samples[2 * index + 1]))


def drive(fiber, lines, reset=3, settle=2):
    """Three reset lines, then settle idle lines while the synchronizer releases."""
    lines = [IDLE] * settle + list(lines)
    for line in range(reset):
        fiber.step(line, True, 0, 0, 0)
    for index, (valid, pulse, iq) in enumerate(lines):
        fiber.step(reset + index, False, valid, pulse, iq)
    for extra in range(16):
        fiber.step(reset + len(lines) + extra, False, 0, 0, 0)


def configured(config):
    fiber = Fiber(0)
    fiber.deliver(0, config)
    return fiber


def pulse_lines(scene, pulses, flags_at=(), pulse_index=0):
    """Lines of back-to-back pulses given as beat counts."""
    lines = []
    for number, beats in enumerate(pulses):
        samples = scene.samples(pulse_index + number, 2 * beats)
        for index in range(beats):
            lines.append(beat(samples, index, index == 0 or (number, index) in flags_at))
    return lines


def beats_per_pulse(fiber):
    counts = []
    for item in fiber.beats_out:
        if item.pulse:
            counts.append(0)
        counts[-1] += 1
    return counts


def test_first_sample_after_reset_is_two_lines_late():
    scene = Scene(1)
    samples = scene.samples(0, 200)
    fiber = Fiber(0)
    lines = [beat(samples, 0, True), beat(samples, 1, True)] + [beat(samples, i, i == 2) for i in range(2, 90)]
    drive(fiber, lines, settle=0)
    assert fiber.pulse_starts == [5]


def test_start_needs_32_beats():
    fiber = Fiber(0)
    lines = pulse_lines(Scene(2), [40, 32, 40], flags_at={(0, 31), (1, 31)})
    drive(fiber, lines)
    assert fiber.pulse_starts == [5, 45, 77]
    assert fiber.short_pulse_changes == [(36, 1)]


def test_start_with_valid_low_is_ignored():
    fiber = Fiber(0)
    lines = pulse_lines(Scene(3), [40])
    lines[20:20] = [(0, 1, 0)] * 3
    drive(fiber, lines)
    assert fiber.pulse_starts == [5]
    assert fiber.short_pulse_changes == []


def test_gauge_gives_zero_copies_at_pulse_start():
    fiber = configured(Config(gauge=32, average=1, pairs=1024, shift=4))
    drive(fiber, pulse_lines(Scene(4), [64, 64, 64]))
    zero = [phase for _, channel, phase in fiber.channel_phases if channel < 32]
    other = [phase for _, channel, phase in fiber.channel_phases if channel >= 32]
    assert set(zero) == {0x4707}
    assert len(set(other)) > 50
    # channels at rest after priming give 0
    for item in fiber.beats_out:
        if item.pulse:
            assert item.phase == 0


def test_partial_window_is_discarded():
    fiber = configured(Config(gauge=1, average=8, pairs=1024, shift=4))
    drive(fiber, pulse_lines(Scene(5), [33, 33, 33]))
    # 66 samples give 8 channels, 2 samples are dropped
    assert beats_per_pulse(fiber) == [4, 4]


def test_odd_pulses_back_to_back_keep_every_beat():
    fiber = Fiber(0)
    drive(fiber, pulse_lines(Scene(6), [33] * 8))
    assert beats_per_pulse(fiber) == [33] * 7
    assert max(fiber.max_occupancy) == engine.BUFFER_DEPTH
    assert fiber.violations == []


def test_odd_pulse_after_one_idle_line_keeps_last_beat():
    fiber = Fiber(0)
    lines = pulse_lines(Scene(7), [33])
    lines.append(IDLE)
    lines += pulse_lines(Scene(7), [33], pulse_index=1)
    lines.append(IDLE)
    lines += pulse_lines(Scene(7), [33], pulse_index=2)
    drive(fiber, lines)
    assert beats_per_pulse(fiber) == [33, 33]


def test_one_pair_far_apart_and_back_to_back():
    fiber = configured(Config(gauge=1, average=1, pairs=1, shift=4))
    drive(fiber, pulse_lines(Scene(8), [1024, 1024, 33, 33, 40]))
    assert beats_per_pulse(fiber) == [1, 1, 1, 1]
    assert fiber.banks == [[None] * 512] * 4


def test_pairs_of_1023_keep_every_pair():
    for beats in (1024, 1023):
        fiber = configured(Config(gauge=1, average=1, pairs=1023, shift=4))
        drive(fiber, pulse_lines(Scene(9), [beats, beats, 40]))
        assert beats_per_pulse(fiber) == [1023, 40]
        assert fiber.violations == []


def test_lone_last_channel_is_updated():
    # K = 0 makes a result the phase change since the channel's last update
    fiber = configured(Config(gauge=1, average=2, pairs=40, shift=0))
    drive(fiber, pulse_lines(Scene(12, drift=0.4), [80, 65] * 3))
    assert beats_per_pulse(fiber) == [32, 40, 32, 40, 32]

    # channel 64 leaves on lane 0 of the beat of pair 32, on the line of channel 65
    phases = [phase for _, channel, phase in fiber.channel_phases if channel == 64]
    lines = {line for line, channel, _ in fiber.channel_phases if channel == 65}
    results = [signed(item.phase, 16) for item in fiber.beats_out if item.line in lines]
    assert len(phases) == 6 and len(results) == 2
    assert results == [signed(phases[2] - phases[1], 16), signed(phases[4] - phases[3], 16)]
    assert len(set(results)) == 2


def test_full_buffer_is_flagged():
    fiber = Fiber(0, depth=0)
    lines = pulse_lines(Scene(10), [40])
    lines[3:3] = [IDLE] * 3
    drive(fiber, lines)
    assert any("buffer holds 1" in text for _, text in fiber.violations)


def test_read_with_its_write_pending_is_flagged(monkeypatch):
    # a pipeline longer than the pulse spacing brings every channel back before its write
    monkeypatch.setattr(engine, "empty_pipes", lambda: ((None,) * 40,) * engine.SLOTS)
    fiber = Fiber(0)
    drive(fiber, pulse_lines(Scene(10), [32] * 4))
    assert any("channel 4 read with its write pending" in text for _, text in fiber.violations)


def test_trace_shows_banks_and_buffers_every_cycle():
    seen = []

    def trace(fiber, line, step):
        seen.append((line, [len(buffer) for buffer in step.buffers], fiber.home_word(0), fiber.bank_word(0, 1)))

    fiber = Fiber(0, trace=trace)
    lines = pulse_lines(Scene(11), [40])
    lines[3:3] = [IDLE] * 3
    drive(fiber, lines)
    assert [line for line, _, _, _ in seen] == list(range(3 + 2 + len(lines) + 16))
    assert max(max(occupancy) for _, occupancy, _, _ in seen) == 1
    for index in (2, 3):
        written = [item[index] for item in seen if item[index] is not None]
        assert written and engine.unpack(written[0])[1:] == (0, 0)
    assert fiber.bank_word(0, 0) is None
