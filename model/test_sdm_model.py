# Tests of the reference model

import random

import pytest

from model.arithmetic import (
    LABEL_SETS, LEVELS, broadcast_words, clamp, demap_symbol, gate_threshold, gray,
    likeliest_states, noise_scale, reciprocal, ring_index, ring_scales, slice_index,
    state_weights, unpack_llrs, unpack_symbols,
)
from model.channel import level_weights, make_stream, pack_symbols
from model.sdm_model import SdmModel

GRID = 16


def derotate(received, state):
    y_i, y_q = received
    return ((y_i, y_q), (y_q, -y_i), (-y_i, -y_q), (-y_q, y_i))[state]


def state_tables(tables, state):
    table_i, table_q = tables
    mirror_i = table_i[::-1]
    mirror_q = table_q[::-1]
    views = ((table_i, table_q), (table_q, mirror_i), (mirror_i, mirror_q), (mirror_q, table_i))
    return views[state]


def ring_amplitudes(received, scales, grid):
    level_i = LEVELS[slice_index(received[0], grid)]
    level_q = LEVELS[slice_index(received[1], grid)]
    return scales[ring_index(level_i, level_q)]


def level_metrics(value, amplitude_a, amplitude_b, priors, grid):
    # All eight levels against the sliced one, neither referred to the least nor saturated
    sliced = slice_index(value, grid)
    error = value - LEVELS[sliced] * grid
    metrics = []
    for index in range(8):
        step = index - sliced
        distance = 4 * step * step * amplitude_a - 4 * step * amplitude_b * error
        metrics.append((distance >> 6) + priors[abs(LEVELS[index]) >> 1])
    return metrics


def absolute_metrics(value, amplitude_a, amplitude_b, priors, grid):
    # (d^2 - y^2) per level, in which y^2 is left out of each dimension
    return [((level * level * amplitude_a - 2 * level * value * amplitude_b) >> 6)
            + priors[abs(level) >> 1] for level in LEVELS]


def window_table(value, amplitude_a, amplitude_b, priors, grid):
    # Levels more than two steps from the sliced one count as 15
    sliced = slice_index(value, grid)
    metrics = level_metrics(value, amplitude_a, amplitude_b, priors, grid)
    window = [index for index in range(8) if abs(index - sliced) <= 2]
    least = min(metrics[index] for index in window)
    return [min(15, metrics[index] - least) if index in window else 15 for index in range(8)]


def symbol_tables(received, scales, priors, grid, make_table):
    amplitude_a, amplitude_b = ring_amplitudes(received, scales, grid)
    return [make_table(value, amplitude_a, amplitude_b, priors, grid) for value in received]


def two_dimensional_llrs(tables, states):
    # Max-log over all 64 points of every state
    best = [[None, None] for _ in range(6)]
    for state, weight in states:
        table_i, table_q = state_tables(tables, state)
        for index_i in range(8):
            for index_q in range(8):
                metric = table_i[index_i] + table_q[index_q] + weight
                labels = (gray(index_i), gray(index_q))
                for dimension in (0, 1):
                    for k in range(3):
                        bit = (labels[dimension] >> (2 - k)) & 1
                        slot = best[3 * dimension + k]
                        if slot[bit] is None or metric < slot[bit]:
                            slot[bit] = metric
    return [clamp(ones - zeros, -15, 15) for zeros, ones in best]


def per_bit_llrs(tables, states, other_dimension):
    # Per-bit minima in the dimension that carries the bit, with or without the least
    # metric of the other dimension
    best = [[None, None] for _ in range(6)]
    for state, weight in states:
        views = state_tables(tables, state)
        for dimension in (0, 1):
            own = views[dimension]
            other = min(views[1 - dimension]) if other_dimension else 0
            for k in range(3):
                for value in (0, 1):
                    candidate = min(own[m] for m in LABEL_SETS[k][value]) + other + weight
                    slot = best[3 * dimension + k]
                    if slot[value] is None or candidate < slot[value]:
                        slot[value] = candidate
    return [clamp(ones - zeros, -15, 15) for zeros, ones in best]


def referred(tables):
    return [[metric - min(table) for metric in table] for table in tables]


def random_states(generator, count):
    before = [generator.randint(0, 31) for _ in range(4)]
    after = [generator.randint(0, 31) for _ in range(4)]
    return likeliest_states(state_weights(before, after, generator.randint(0, 63)), count)


def on_decision_threshold(value, grid):
    return value % (2 * grid) == 0 and abs(value) <= 6 * grid


def run(model, stream):
    return [model.beat(data, pilot) for data, pilot in zip(stream.data, stream.pilot)]


# Demap against exact 2-D max-log on the windowed tables

@pytest.mark.parametrize("slip_states", [1, 2, 3, 4])
def test_demap_equals_two_dimensional_max_log(slip_states):
    generator = random.Random(100 + slip_states)
    for _ in range(400):
        grid = generator.randint(1, 31)
        received = (generator.randint(-128, 127), generator.randint(-128, 127))
        priors = tuple(generator.randint(0, 63) for _ in range(4))
        scales = ring_scales(generator.randint(0, 65535), generator.randint(0, 4095), grid)
        states = random_states(generator, slip_states)
        tables = symbol_tables(received, scales, priors, grid, window_table)
        assert demap_symbol(received, scales, priors, grid, states) == \
            two_dimensional_llrs(tables, states)


def test_state_views_equal_derotated_symbol():
    # Ties go up in the slicer, so a value on a decision threshold is not mirrored exactly
    generator = random.Random(104)
    checked = 0
    while checked < 2000:
        grid = generator.randint(1, 31)
        received = (generator.randint(-127, 127), generator.randint(-127, 127))
        if any(on_decision_threshold(value, grid) for value in received):
            continue
        priors = tuple(generator.randint(0, 63) for _ in range(4))
        scales = ring_scales(generator.randint(0, 65535), generator.randint(0, 4095), grid)
        tables = symbol_tables(received, scales, priors, grid, window_table)
        for state in range(4):
            rotated = derotate(received, state)
            assert list(state_tables(tables, state)) == \
                symbol_tables(rotated, scales, priors, grid, window_table)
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
                tables = symbol_tables(received, record.scales, priors, GRID, window_table)
                assert llrs[8 * polarization + lane] == two_dimensional_llrs(tables, record.states)
                checked += 1
    assert checked > 200


# Other dimension and window

def test_review_case_without_other_dimension_has_wrong_sign():
    # S = 1 in level units: ring scale 128 at H = 16, so A = 64 and B = 4
    scales = ring_scales(137, 0, GRID)
    assert scales == [(64, 4)] * 9
    received = (13, -110)
    states = [(0, 0), (1, 4)]
    priors = (0, 0, 0, 0)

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

    # Adding the other dimension's least metric, or referring each table to its own least
    tables = symbol_tables(received, scales, priors, GRID, absolute_metrics)
    added = per_bit_llrs(tables, states, other_dimension=True)
    assert added == per_bit_llrs(referred(tables), states, other_dimension=False)
    assert added[0] == -3

    # Our tables start at the sliced level and round differently in the last place
    ours = demap_symbol(received, scales, priors, GRID, states)
    anchored = symbol_tables(received, scales, priors, GRID, level_metrics)
    assert ours == per_bit_llrs(anchored, states, other_dimension=True)
    assert ours[0] == -3

    # Per-dimension minima alone
    dropped = per_bit_llrs(tables, states, other_dimension=False)
    assert dropped[0] == 15
    assert min(tables[0]) - min(tables[1]) >= 40


def test_referred_tables_equal_other_dimension_minimum():
    generator = random.Random(105)
    for _ in range(1000):
        grid = generator.randint(1, 31)
        received = (generator.randint(-128, 127), generator.randint(-128, 127))
        priors = tuple(generator.randint(0, 63) for _ in range(4))
        scales = ring_scales(generator.randint(0, 65535), generator.randint(0, 4095), grid)
        states = random_states(generator, generator.randint(1, 4))
        for make_table in (absolute_metrics, level_metrics):
            tables = symbol_tables(received, scales, priors, grid, make_table)
            assert per_bit_llrs(tables, states, other_dimension=True) == \
                per_bit_llrs(referred(tables), states, other_dimension=False)


def near_levels_inside(tables, received, grid):
    # Every level within 15 of its table's least lies within two steps of the sliced level
    for table, value in zip(tables, received):
        sliced = slice_index(value, grid)
        least = min(table)
        for index, metric in enumerate(table):
            if metric - least < 15 and abs(index - sliced) > 2:
                return False
    return True


def noisy_symbols(generator, count, noise_rms, shaping=0.023):
    weights = level_weights(shaping)
    for _ in range(count):
        indices = generator.choices(range(8), weights, k=2)
        yield tuple(clamp(round(LEVELS[index] * GRID + generator.gauss(0.0, noise_rms)), -128, 127)
                    for index in indices)


@pytest.mark.parametrize("noise_rms, outside_limit, symbol_limit, llr_limit, step_limit", [
    (8.0, 0, 0, 0, 0),
    (20.0, 200, 0, 0, 0),
    (24.0, 9000, 1200, 1300, 4),
])
def test_window_equals_full_demap(noise_rms, outside_limit, symbol_limit, llr_limit, step_limit):
    # The full demap takes all eight levels of both tables and adds the other dimension's least
    generator = random.Random(106)
    priors = (0, 0, 1, 2)
    scales = ring_scales(round(32768 / noise_rms ** 2), 0, GRID)
    outside = 0
    differing_symbols = 0
    differing_llrs = 0
    largest_step = 0
    for received in noisy_symbols(generator, 10000, noise_rms):
        states = random_states(generator, 2)
        tables = symbol_tables(received, scales, priors, GRID, level_metrics)
        full = per_bit_llrs(tables, states, other_dimension=True)
        windowed = demap_symbol(received, scales, priors, GRID, states)
        if near_levels_inside(tables, received, GRID):
            assert windowed == full
        else:
            outside += 1
        steps = [abs(ours - theirs) for ours, theirs in zip(windowed, full)]
        differing_symbols += max(steps) > 0
        differing_llrs += sum(step > 0 for step in steps)
        largest_step = max(largest_step, max(steps))
    assert outside <= outside_limit
    assert differing_symbols <= symbol_limit
    assert differing_llrs <= llr_limit
    assert largest_step <= step_limit


# Reciprocal, demap scale and gate threshold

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
    assert noise_scale(0, 0) == 65535
    assert noise_scale(200, 0) == 65535


def test_gate_threshold_against_exact_ratio():
    # The count reciprocal is at most 0.0094% low and the product mantissa at most 2^-15
    generator = random.Random(4)
    cases = [(count, generator.randint(1, 32768 * count), generator.randint(1, 255))
             for count in range(1, 4096)]
    for _ in range(20000):
        count = generator.randrange(1, 4096)
        cases.append((count, generator.randrange(1, 1 << 27), generator.randint(1, 255)))
    for count, energy, gate in cases:
        exact = gate * energy / (16 * count)
        threshold = gate_threshold(count, energy, gate, 0)
        assert min(65535, exact * (1 - 1.3e-4) - 1) <= threshold <= min(65535, exact)

    assert gate_threshold(3840, 3840 * 32768, 255, 0) == 65535
    assert gate_threshold(100, 0, 0x40, 4) == 4
    assert gate_threshold(100, 12800, 0, 7) == 7
    assert gate_threshold(100, 12800, 0x40, 0) == 511
    assert gate_threshold(100, 12800, 0x40, 600) == 600


def test_gate_recovers_after_noiseless_stretch():
    model = SdmModel()
    model.write(0x008, GRID)
    model.write(0x014, (4 << 16) | 0x40)
    model.write(0x018, 128)
    quiet = make_stream(400, seed=11, noise_rms=0.0)
    noisy = make_stream(800, seed=12, noise_rms=8.0)
    run(model, quiet)
    assert model.read(0x050) & 0xFFFF == 65535
    assert model.thresholds[0] == [4, 4]

    closed = model.closed_intervals
    run(model, noisy)
    windows = [model.windows[0][j] for j in range(closed, model.closed_intervals)]
    assert 65535 in [window.threshold for window in windows]
    assert min(window.count for window in windows) < 128
    final = windows[-1]
    assert final.count >= 128
    assert 400 <= final.demap_scale <= 700
    assert final.threshold == gate_threshold(final.count, final.energy, 0x40, 4)
    assert 400 <= final.threshold <= 600
    for j in range(closed, model.closed_intervals - 2):
        assert model.intervals[j + 2].thresholds[0] == model.windows[0][j].threshold


def test_gate_register_taken_at_closing_beat():
    stream = make_stream(200, seed=13, noise_rms=6.0)
    model = SdmModel()
    for beat in range(172):
        model.beat(stream.data[beat], stream.pilot[beat])
    model.write(0x014, (9 << 16) | 0x20)
    for beat in range(172, 200):
        model.beat(stream.data[beat], stream.pilot[beat])
    for j in (20, 21, 22, 23):
        window = model.windows[1][j]
        gate, floor = (0x40, 16) if j < 21 else (0x20, 9)
        assert window.threshold == gate_threshold(window.count, window.energy, gate, floor)
    assert model.windows[1][21].threshold != \
        gate_threshold(model.windows[1][21].count, model.windows[1][21].energy, 0x40, 16)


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


# Record deadlines

def marked_lengths(lengths, seed):
    # Beats for intervals of the given lengths: an interval longer than 8 beats gets a
    # displaced marker that restarts it
    generator = random.Random(seed)
    beats = []
    for length in lengths:
        marker = length - 8
        for position in range(length):
            beats.append((generator.getrandbits(256), int(position == marker)))
    return beats


def deadline_lates(lengths):
    # Late records after the interface's rule, from the interval lengths alone
    starts = [0]
    for length in lengths:
        starts.append(starts[-1] + length)
    late = []
    for record in range(len(lengths) - 15):
        if record < 3:
            deadline = (starts[record - 1] if record > 0 else -8) + 175
        else:
            deadline = starts[record - 2] + 191
        if deadline >= starts[-1]:
            break
        if starts[record + 16] - 1 >= deadline:
            late.append(record)
    return late


def formed_records(model, beats):
    formed = []
    form = model._form_record

    def record_form(record, late):
        formed.append((record, late, model.beats_written))
        form(record, late)

    model._form_record = record_form
    for data, pilot in beats:
        model.beat(data, pilot)
    return formed


def test_records_at_their_deadlines():
    lengths = ([15] * 5 + [12] + [8] * 10 + [9, 14] + [8] * 20 + [15] * 6 + [13] + [8] * 20
               + [15] * 6 + [14] + [8] * 20 + [15] * 9 + [8] * 30)
    model = SdmModel()
    formed = formed_records(model, marked_lengths(lengths, 41))
    late = [record for record, is_late, _ in formed if is_late]
    assert late == deadline_lates(lengths)
    assert late[0] == 1 and 0 not in late and 2 not in late
    assert model.read(0x048) == len(late)

    # Records of 3 or more are formed at their deadline beat whether late or not
    starts = [0]
    for length in lengths:
        starts.append(starts[-1] + length)
    assert all(beat == starts[record - 2] + 191 for record, _, beat in formed if record >= 3)


def test_random_lengths_meet_the_deadline_rule():
    generator = random.Random(42)
    for _ in range(20):
        lengths = [generator.choice([8, 8, 9, 12, 15]) for _ in range(90)]
        model = SdmModel()
        formed = formed_records(model, marked_lengths(lengths, generator.randrange(1 << 30)))
        assert [record for record, is_late, _ in formed if is_late] == deadline_lates(lengths)


def test_word_from_before_reset_is_not_taken_as_current():
    # After 120 intervals the slot of record 30 holds the scales of record 94, whose tag is
    # that of record 30. Record 30 of the new run is formed from its own window.
    stream = make_stream(960, seed=43, noise_rms=3.0)
    model = SdmModel()
    run(model, stream)
    stale = model.memories[0].estimate(30)
    assert stale[2] == (30 + 15) % 64
    model.reset_core()
    second = make_stream(8 * 60, seed=44, noise_rms=9.0)
    run(model, second)
    assert model.read(0x048) == 0
    record = model.records[0][30]
    assert not record.late
    assert (record.demap_scale, record.phase_factor) != stale[:2]
    assert (record.demap_scale, record.phase_factor) == model.memories[0].estimate(30)[:2]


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
