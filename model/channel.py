# Test symbols: shaped 64QAM with noise, residual phase and quarter-turn slips

import math
import random
from collections import namedtuple

from model.arithmetic import LEVELS, clamp

Stream = namedtuple("Stream", "data pilot levels")


def level_weights(shaping):
    return [math.exp(-shaping * level * level) for level in LEVELS]


def pack_symbols(symbols):
    data = 0
    for i, (value_i, value_q) in enumerate(symbols):
        data |= ((value_i & 0xFF) | ((value_q & 0xFF) << 8)) << (16 * i)
    return data


def make_stream(beats, seed, shaping=0.0, noise_rms=0.0, phase_rms=0.0, slips=(), grid=16,
                pilot_point=(80, 80), pilot_period=8):
    # slips: (beat, polarization, quarter turns) from that beat on
    generator = random.Random(seed)
    weights = level_weights(shaping)
    indices = list(range(8))
    turns = [0, 0]
    slip_table = {}
    for beat, polarization, quarter_turns in slips:
        slip_table.setdefault(beat, []).append((polarization, quarter_turns))

    data = []
    pilot = []
    levels = []
    for beat in range(beats):
        for polarization, quarter_turns in slip_table.get(beat, ()):
            turns[polarization] = (turns[polarization] + quarter_turns) % 4
        is_pilot = beat % pilot_period == 0

        symbols = []
        sent = []
        for i in range(16):
            polarization, lane = divmod(i, 8)
            if lane == 0 and is_pilot:
                point_i, point_q = pilot_point
                sent.append(None)
            else:
                index_i, index_q = generator.choices(indices, weights, k=2)
                point_i = LEVELS[index_i] * grid
                point_q = LEVELS[index_q] * grid
                sent.append((index_i, index_q))

            # Slip, residual phase, noise
            angle = turns[polarization] * math.pi / 2 + generator.gauss(0.0, phase_rms)
            cosine = math.cos(angle)
            sine = math.sin(angle)
            value_i = point_i * cosine - point_q * sine + generator.gauss(0.0, noise_rms)
            value_q = point_i * sine + point_q * cosine + generator.gauss(0.0, noise_rms)
            symbols.append((clamp(round(value_i), -128, 127), clamp(round(value_q), -128, 127)))

        data.append(pack_symbols(symbols))
        pilot.append(int(is_pilot))
        levels.append(sent)
    return Stream(data, pilot, levels)
