# Tests of the reference model

import random

import pytest

from model.arithmetic import (
    LABEL_SETS, LEVELS, broadcast_words, clamp, demap_symbol, gray, noise_scale, reciprocal,
    ring_index, ring_scales, slice_index, unpack_llrs, unpack_symbols,
)
from model.channel import make_stream, pack_symbols
from model.sdm_model import SdmModel

GRID = 16


def derotate(received, state):
    y_i, y_q = received
    return ((y_i, y_q), (y_q, -y_i), (-y_i, -y_q), (-y_q, y_i))[state]


def level_metric(value, index, amplitude_a, amplitude_b, priors):
    level = LEVELS[index]
    metric = level * level * amplitude_a - 2 * level * value * amplitude_b
    return clamp(metric >> 6, -32768, 32767) + priors[abs(level) >> 1]


def two_dimensional_llrs(received, scales, priors, grid, states):
    # Max-log over all 64 points of every state, from the de-rotated symbol
    level_i = LEVELS[slice_index(received[0], grid)]
    level_q = LEVELS[slice_index(received[1], grid)]
    amplitude_a, amplitude_b = scales[ring_index(level_i, level_q)]
    best = [[None, None] for _ in range(6)]
    for state, weight in states:
        value_i, value_q = derotate(received, state)
        for index_i in range(8):
            for index_q in range(8):
                metric = (level_metric(value_i, index_i, amplitude_a, amplitude_b, priors)
                          + level_metric(value_q, index_q, amplitude_a, amplitude_b, priors)
                          + weight)
                labels = (gray(index_i), gray(index_q))
                for dimension in (0, 1):
                    for k in range(3):
                        bit = (labels[dimension] >> (2 - k)) & 1
                        slot = best[3 * dimension + k]
                        if slot[bit] is None or metric < slot[bit]:
                            slot[bit] = metric
    return [clamp(ones - zeros, -15, 15) for zeros, ones in best]


def run(model, stream):
    return [model.beat(data, pilot) for data, pilot in zip(stream.data, stream.pilot)]


# Demap against exact 2-D max-log

@pytest.mark.parametrize("slip_states", [1, 2, 3, 4])
def test_demap_equals_two_dimensional_max_log(slip_states):
    generator = random.Random(100 + slip_states)
    checked = 0
    while checked < 400:
        grid = generator.randint(1, 31)
        received = (generator.randint(-128, 127), generator.randint(-128, 127))
        if abs(received[0]) == abs(received[1]):
            continue
        priors = tuple(generator.randint(0, 63) for _ in range(4))
        scales = ring_scales(generator.randint(0, 65535), generator.randint(0, 4095), grid)
        order = generator.sample(range(4), slip_states)
        states = sorted((state, generator.randint(0, 63)) for state in order)
        assert demap_symbol(received, scales, priors, grid, states) == \
            two_dimensional_llrs(received, scales, priors, grid, states)
        checked += 1


@pytest.mark.parametrize("slip_states", [1, 2, 3, 4])
def test_model_equals_two_dimensional_max_log_in_slip_intervals(slip_states):
    slips = [(8 * n + 3, n % 2, 1 + n % 3) for n in range(20, 70, 7)]
    stream = make_stream(700, seed=7 + slip_states, shaping=0.03, noise_rms=9.0,
                         phase_rms=0.03, slips=slips)
    model = SdmModel(slip_states=slip_states)
    model.write(0x00C, 0x0C_06_02_00)
    model.write(0x010, (6 << 8) | 3)
    priors = (0, 2, 6, 12)
    outputs = []
    interval_of_beat = []
    for data, pilot in zip(stream.data, stream.pilot):
        outputs.append(model.beat(data, pilot))
        interval_of_beat.append(model.buffer[(model.beats_written - 1) % 256][1])

    checked = 0
    for beat, output in enumerate(outputs):
        if output is None:
            continue
        source = beat - 192
        index = interval_of_beat[source]
        symbols = unpack_symbols(stream.data[source])
        llrs = unpack_llrs(output[1])
        for polarization in (0, 1):
            record = model.records[polarization][index]
            if slip_states > 1 and record.states[1][1] > 8:
                continue
            for lane in range(1, 8):
                received = symbols[8 * polarization + lane]
                if abs(received[0]) == abs(received[1]):
                    continue
                expected = two_dimensional_llrs(received, record.scales, priors, GRID,
                                                record.states)
                assert llrs[8 * polarization + lane] == expected
                checked += 1
    assert checked > 200


def test_review_case_without_other_dimension_has_wrong_sign():
    # S = 1 in level units: ring scale 128 at H = 16, so A = 64 and B = 4
    scales = ring_scales(137, 0, GRID)
    assert scales == [(64, 4)] * 9
    received = (13, -110)
    states = [(0, 0), (1, 4)]
    priors = (0, 0, 0, 0)

    ours = demap_symbol(received, scales, priors, GRID, states)
    exact = two_dimensional_llrs(received, scales, priors, GRID, states)
    assert ours == exact

    # Exact max-log on real distances, in level units
    level_i, level_q = received[0] / GRID, received[1] / GRID
    metrics = {0: [], 1: []}
    for state, weight in states:
        value_i, value_q = derotate((level_i, level_q), state)
        for index_i in range(8):
            for index_q in range(8):
                distance = (value_i - LEVELS[index_i]) ** 2 + (value_q - LEVELS[index_q]) ** 2
                metrics[gray(index_i) >> 2].append(distance + weight)
    real = min(metrics[1]) - min(metrics[0])
    assert real == pytest.approx(-3.25)
    assert abs(ours[0] - real) <= 1

    # Per-dimension minima alone, without the other dimension
    tables = []
    for value in received:
        tables.append([level_metric(value, m, 64, 4, priors) for m in range(8)])
    dropped = {0: [], 1: []}
    for state, weight in states:
        source, mirrored = ((0, False), (1, False), (0, True), (1, True))[state]
        table = tables[source][::-1] if mirrored else tables[source]
        for value in (0, 1):
            dropped[value].append(min(table[m] for m in LABEL_SETS[0][value]) + weight)
    wrong = min(dropped[1]) - min(dropped[0])
    assert wrong >= 40
    assert clamp(wrong, -15, 15) == 15
    assert ours[0] < 0


# Reciprocal and noise scale

def test_reciprocal_against_exact_division():
    for mantissa in range(32768, 65536):
        inverse, shift = reciprocal(mantissa)
        exact = 2 ** 31 / mantissa
        assert shift == 15
        assert -1e-4 * exact <= inverse - exact <= 0

    generator = random.Random(3)
    for _ in range(20000):
        energy = generator.randrange(1, 1 << 27)
        count = generator.randrange(0, 4096)
        exact = 65536 * count / energy
        scale = noise_scale(count, energy)
        if exact >= 65535:
            assert scale == 65535
        else:
            assert exact * (1 - 1e-4) - 1 <= scale <= exact * (1 + 4e-5)
    assert reciprocal(0) == (65535, 0)


def test_gate_recovers_after_noiseless_stretch():
    model = SdmModel()
    model.write(0x008, GRID)
    model.write(0x014, (4 << 16) | 0x40)
    model.write(0x018, 128)
    quiet = make_stream(400, seed=11, noise_rms=0.0)
    noisy = make_stream(800, seed=12, noise_rms=8.0)
    run(model, quiet)
    assert model.read(0x050) & 0xFFFF == 65535
    assert model.thresholds[0] == [65535, 65535]

    closed = model.closed_intervals
    run(model, noisy)
    gate_scales = [model.windows[0][j].gate_scale for j in range(closed, model.closed_intervals)]
    assert 0 in gate_scales
    final = model.windows[0][model.closed_intervals - 1]
    assert final.count >= 128
    assert 400 <= final.demap_scale <= 700
    assert 400 <= final.gate_scale <= 700


# Framing

def framing_run(pilot_beats, beats=400):
    stream = make_stream(beats, seed=5, noise_rms=4.0)
    pilots = [int(beat in pilot_beats) for beat in range(beats)]
    model = SdmModel()
    outputs = [model.beat(data, pilot) for data, pilot in zip(stream.data, pilots)]
    return model, outputs


def interval_summary(model, first, last):
    summary = []
    for j in range(first, last):
        interval = model.intervals[j]
        summary.append((interval.length, interval.pilot_first, interval.pilot_position,
                        interval.pilot_ok))
    return summary


def output_pilot_beats(outputs):
    beats = []
    for beat, output in enumerate(outputs):
        if output is None:
            continue
        llrs = unpack_llrs(output[1])
        if output[0]:
            assert llrs[0] == [0] * 6
            assert llrs[8] == [0] * 6
            beats.append(beat - 192)
    return beats


def test_missing_marker():
    model, outputs = framing_run({8 * n for n in range(50) if n != 10})
    assert interval_summary(model, 9, 12) == [
        (8, True, 15, True), (8, False, 15, False), (8, True, 15, True)]
    assert model.read(0x044) == 1
    assert model.read(0x040) == 0
    assert 80 not in output_pilot_beats(outputs)


def test_late_marker_from_one_beat():
    pilots = {8 * n for n in range(10)} | {8 * n + 1 for n in range(10, 50)}
    model, outputs = framing_run(pilots)
    assert interval_summary(model, 9, 12) == [
        (8, True, 15, True), (9, False, 1, False), (8, True, 15, True)]
    assert model.read(0x040) == 1
    assert model.read(0x044) == 0
    assert 81 in output_pilot_beats(outputs)


def test_early_marker_from_one_beat():
    pilots = {8 * n for n in range(10)} | {8 * n - 1 for n in range(10, 50)}
    model, outputs = framing_run(pilots)
    assert interval_summary(model, 8, 11) == [
        (8, True, 15, True), (15, True, 7, False), (8, True, 15, True)]
    assert model.read(0x040) == 1
    assert {72, 79, 87} <= set(output_pilot_beats(outputs))


def test_single_displaced_marker():
    pilots = {8 * n for n in range(50) if n != 10} | {81}
    model, outputs = framing_run(pilots)
    assert interval_summary(model, 10, 13) == [
        (9, False, 1, False), (15, False, 7, False), (8, True, 15, True)]
    assert model.read(0x040) == 3
    assert model.read(0x044) == 0
    pilot_beats = output_pilot_beats(outputs)
    assert 81 in pilot_beats
    assert 88 not in pilot_beats
    assert 96 in pilot_beats


# Sustained traffic

def test_sustained_random_data():
    generator = random.Random(21)
    model = SdmModel()
    beats = 1000
    for beat in range(beats):
        output = model.beat(generator.getrandbits(256), int(beat % 8 == 0))
        if beat < 192:
            assert output is None
        else:
            assert output is not None
            assert 0 <= output[1] < 1 << 480
            assert output[0] == int(beat % 8 == 0)
    assert model.read(0x04C) == beats // 8
    assert model.read(0x048) == 0


def test_random_markers_run_without_error():
    generator = random.Random(22)
    model = SdmModel(slip_states=4)
    outputs = []
    for _ in range(700):
        outputs.append(model.beat(generator.getrandbits(256), int(generator.random() < 0.2)))
    assert all(output is None for output in outputs[:192])
    assert all(output is not None for output in outputs[192:])
    assert model.read(0x040) > 0


# Resets and registers

def test_core_reset_alone_restarts_cleanly():
    stream = make_stream(900, seed=31, shaping=0.02, noise_rms=7.0, phase_rms=0.05)
    model = SdmModel()
    model.write(0x00C, 0x03_02_01_00)
    for data, pilot in zip(stream.data[:500], stream.pilot[:500]):
        model.beat(data, pilot)
    model.reset_core()
    assert model.read(0x00C) == 0x03_02_01_00
    assert model.read(0x04C) == 0
    assert model.read(0x050) == 4096

    fresh = SdmModel()
    fresh.write(0x00C, 0x03_02_01_00)
    for data, pilot in zip(stream.data[504:], stream.pilot[504:]):
        assert model.beat(data, pilot) == fresh.beat(data, pilot)
    for address in range(0x040, 0x05C, 4):
        assert model.read(address) == fresh.read(address)


def test_axi_reset_alone_keeps_core_state():
    stream = make_stream(300, seed=32, noise_rms=6.0)
    model = SdmModel()
    model.write(0x008, 12)
    run(model, stream)
    intervals = model.read(0x04C)
    model.reset_axi()
    assert model.read(0x008) == 16
    assert model.read(0x04C) == intervals


def test_register_access():
    model = SdmModel()
    assert model.read(0x000) == 0x5D4D0100
    assert model.read(0x014) == 0x0010_0040
    model.write(0x014, 0xFFFF_FFFF, strb=0x2)
    assert model.read(0x014) == 0x0010_0040
    model.write(0x014, 0x0022_0000, strb=0x4)
    assert model.read(0x014) == 0x0022_0040
    model.write(0x000, 0)
    model.write(0x040, 5)
    model.write(0x100, 5)
    assert model.read(0x000) == 0x5D4D0100
    assert model.read(0x040) == 0
    assert model.read(0x100) == 0
    model.write(0x00C, 0xFFFF_FFFF)
    assert model.read(0x00C) == 0x3F3F_3F3F


def test_grid_write_takes_effect_at_next_interval():
    stream = make_stream(40, seed=33)
    model = SdmModel()
    for beat in range(20):
        model.beat(stream.data[beat], stream.pilot[beat])
    model.write(0x008, 20)
    for beat in range(20, 40):
        model.beat(stream.data[beat], stream.pilot[beat])
    assert [model.intervals[j].grid for j in range(5)] == [16, 16, 16, 20, 20]


def test_pilot_symbols_take_lane_zero():
    symbols = [(0, 0)] * 16
    symbols[0] = (80, 80)
    symbols[8] = (-80, 80)
    model = SdmModel()
    model.beat(pack_symbols(symbols), 1)
    assert model.current.metrics[0] == [0, 31, 31, 31]
    assert model.current.metrics[1] == [31, 0, 31, 31]


def test_broadcast_words_layout():
    stream = make_stream(400, seed=34, noise_rms=5.0, slips=[(203, 0, 1)])
    model = SdmModel(slip_states=3)
    run(model, stream)
    record = model.records[0][25]
    words = broadcast_words(record)
    assert len(words) == 6
    assert words[0] & 0xFFF == record.scales[0][1]
    assert (words[0] >> 12) & 0x1FFFF == record.scales[0][0]
    assert (words[0] >> 29) & 0xFFF == record.scales[1][1]
    assert words[4] >> 29 == 0
    assert [(words[5] >> (8 * i)) & 3 for i in range(3)] == [s for s, _ in record.states]
    assert [(words[5] >> (8 * i + 2)) & 63 for i in range(3)] == [w for _, w in record.states]
    assert (words[5] >> 32) & 7 == 3
    assert (words[5] >> 35) & 15 == 8
    assert (words[5] >> 39) & 1 == 1
    assert (words[5] >> 40) & 15 == 15
