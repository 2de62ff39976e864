#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model.

Run from the repository root: python3 tests/gen_cases.py [test ...]
"""

import argparse
import bisect
import copy
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.arithmetic import (  # noqa: E402
    SEEDS, THRESHOLD_LIMIT, front_end_terms, gate_threshold, mantissa_reciprocal, normalize, unpack_symbols,
)
from model.channel import make_stream, pack_symbols  # noqa: E402
from model.sdm_model import BUFFER_WORDS, DELAY_BEATS, SdmModel  # noqa: E402

CASES = ROOT / "tests" / "cases"

# Register addresses
ID = 0x000
CTRL = 0x004
GRID = 0x008
PRIOR = 0x00C
SLIP = 0x010
GATE = 0x014
MIN_COUNT = 0x018
PHASE = 0x01C
PILOT_X = 0x020
PILOT_Y = 0x024
REALIGN = 0x040
MISSING = 0x044
LATE = 0x048
INTERVALS = 0x04C
EST_X = 0x050
EST_Y = 0x054
COUNT = 0x058

STATUS = (REALIGN, MISSING, LATE, INTERVALS, EST_X, EST_Y, COUNT)
CONFIG = (CTRL, GRID, PRIOR, SLIP, GATE, MIN_COUNT, PHASE, PILOT_X, PILOT_Y)
FULL = 0xFFFF_FFFF

# A configuration write takes exact effect only 64 or more core cycles after
# the last beat, so the stream pauses that long before it. QUIET also lets the
# LLR pipeline and the estimators drain before status reads and resets.
SETTLE = 72
QUIET = 64
AFTER = 8
# Cycles from a closing beat at the pins until the estimates and the record scales of its
# window are in place, with margin
ESTIMATE_WAIT = 32
# A pause after a closing beat in which the window completes and its scales are written
PAUSE = 48
AXI_COST = 16


def slip_states():
    text = (ROOT / "rtl" / "sdm_pkg.sv").read_text()
    return int(re.search(r"SLIP_STATES\s*=\s*(\d+)", text)[1])


def priors(p1, p3, p5, p7):
    return p1 | (p3 << 8) | (p5 << 16) | (p7 << 24)


class Case:
    """Commands for the bench, with the model stepped alongside."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.model = SdmModel(slip_states=slip_states())
        self.commands = []
        self.expected = []
        self.ordinal = 0
        self.outputs = 0
        self.cycles = 0
        self.late_before_reset = 0
        self.phase = 0
        self.since_beat = SETTLE

    # Stream

    def beat(self, data, pilot):
        self.commands.append(f"B {int(pilot)} {data:064x}")
        out = self.model.beat(data, bool(pilot))
        if out is not None:
            llr_pilot, llr_data = out
            self.expected.append(f"{self.ordinal} {int(llr_pilot)} {llr_data:0120x}")
            self.outputs += 1
        self.ordinal += 1
        self.cycles += 1
        self.since_beat = 0
        self.phase = (self.phase + 1) % 8

    def beats(self, stream, gap=None):
        for data, pilot in zip(stream[0], stream[1]):
            self.beat(data, pilot)
            if gap:
                idle = gap()
                if idle:
                    self.idle(idle)

    def idle(self, cycles):
        self.commands.append(f"I {cycles}")
        self.cycles += cycles
        self.since_beat += cycles

    def sync(self):
        self.commands.append(f"S {self.outputs:x}")

    # AXI, at a quiet point of the stream

    def write(self, address, value, strb=0xF, order=0, skew=0, bready_delay=0):
        self.pause()
        self.commands.append(f"W {address:x} {value:x} {strb:x} {order:x} {skew:x} {bready_delay:x}")
        self.model.write(address, value, strb)
        self.cycles += AXI_COST
        self.idle(AFTER)

    def pause(self):
        if self.since_beat < SETTLE:
            self.idle(SETTLE - self.since_beat)
            self.sync()

    def read(self, address, mask=FULL, rready_delay=0):
        value = self.model.read(address)
        self.commands.append(f"R {address:x} {value:x} {mask:x} {rready_delay:x}")
        self.cycles += AXI_COST
        return value

    def read_write(self, address, value, strb=0xF):
        old = self.model.read(address)
        self.pause()
        self.model.write(address, value, strb)
        new = self.model.read(address)
        self.commands.append(f"X {address:x} {value:x} {strb:x} {old:x} {new:x}")
        self.cycles += AXI_COST
        self.idle(AFTER)

    def status(self):
        self.idle(QUIET)
        self.sync()
        values = {address: self.read(address) for address in STATUS}
        return values

    # AXI beside the stream; only registers that traffic does not change

    def queued_read(self, address, rready_delay=0):
        value = self.model.read(address)
        self.commands.append(f"r {address:x} {value:x} {FULL:x} {rready_delay:x}")

    def queued_write(self, address, value, strb, order=0, skew=0, bready_delay=0):
        before = dict(self.model.registers)
        self.model.write(address, value, strb)
        assert self.model.registers == before, "a queued write must not change the configuration"
        self.commands.append(f"w {address:x} {value:x} {strb:x} {order:x} {skew:x} {bready_delay:x}")

    def queued_axi_reset(self, cycles, address):
        assert self.model.registers == SdmModel().registers, "a reset beside traffic needs default registers"
        self.commands.append(f"a {cycles:x} {address:x} {self.model.read(address):x} {FULL:x}")

    # Resets

    def core_reset(self, cycles, during=INTERVALS, after=EST_X, edge=None):
        # edge: a register read at the third edge that samples the reset low, where
        # the reset acts, so that the read returns the value from before the reset
        self.idle(QUIET)
        self.sync()
        edge_read = ""
        if edge is not None:
            edge_read = f" {edge:x} {self.model.read(edge):x}"
            self.cycles += AXI_COST
        before = self.model.read(edge) if edge is not None else None
        self.late_before_reset += self.model.late_count
        self.model.reset_core()
        assert edge is None or self.model.read(edge) != before, "the read at the reset edge must tell old from new"
        self.phase = 0
        self.commands.append(f"C {cycles:x} {during:x} {self.model.read(during):x} {FULL:x} "
                             f"{after:x} {self.model.read(after):x} {FULL:x}{edge_read}")
        self.cycles += cycles + 2 * AXI_COST

    def short_core_reset(self, cycles):
        # Right behind the last beat, which is still in the front end when the reset acts.
        # No LLR may be on its way, so the delay buffer must not be primed yet.
        assert self.model.beats_written < 192
        self.late_before_reset += self.model.late_count
        self.model.reset_core()
        self.phase = 0
        self.commands.append(f"K {cycles}")
        self.cycles += cycles + 2

    def axi_reset(self, cycles, after=GRID, pending=None):
        # pending: (address, value) of a write whose response, and that of a
        # read of the same address, are left waiting when the reset comes
        self.pause()
        held = ""
        if pending:
            self.model.write(*pending)
            held = f" 1 {pending[0]:x} {pending[1]:x}"
        self.model.reset_axi()
        self.commands.append(f"A {cycles:x} {after:x} {self.model.read(after):x} {FULL:x}{held}")
        self.cycles += 2 * cycles + AXI_COST
        self.idle(AFTER)

    # Records and their deadlines after the interface's rules, kept apart from the model.
    # Record k of 3 or more must be formed at the input beat that reads out the last beat
    # of interval k - 3, and records 0 to 2 at input beat s + 175, where s is the first
    # beat of interval k - 1 (-8 for k = 0). The record is late when the closing beat of
    # interval k + 15 comes at or after that beat, and on time when it comes at least
    # ESTIMATE_WAIT cycles before it. Between the two the outcome depends on cycle timing,
    # which the vectors avoid. A late record takes the scales left in its slot, which must
    # then have been written since power-up, because a gate-level run starts the record
    # memories from random values.

    def segments(self):
        """Intervals after each core reset as (first beat, closing beat), and the cycle of
        each beat, counting only beats and idle cycles, so a lower bound."""
        segments = [([], [])]
        cycle = 0
        count = 0
        start = 0
        restarted = False
        for line in self.commands:
            kind = line.split()[0]
            if kind in ("C", "K"):
                segments.append(([], []))
                count = 0
                start = 0
                restarted = False
            elif kind == "I":
                cycle += int(line.split()[1])
            elif kind == "B":
                intervals, cycles = segments[-1]
                beat = len(cycles)
                cycles.append(cycle)
                cycle += 1
                if line.split()[1] == "1" and count != 0 and not restarted:
                    restarted = True
                    count = 0
                if count == 7:
                    intervals.append((start, beat))
                    count = 0
                    start = beat + 1
                    restarted = False
                else:
                    count += 1
        return segments

    def check_deadlines(self):
        late = 0
        written = set()
        for intervals, cycles in self.segments():
            record = 0
            while True:
                if record == 0:
                    deadline = -8 + 175
                elif record < 3 and record - 1 < len(intervals):
                    deadline = intervals[record - 1][0] + 175
                elif record >= 3 and record - 2 < len(intervals):
                    deadline = intervals[record - 2][0] + 191
                else:
                    break
                if deadline >= len(cycles):
                    break
                window = record + 15
                closing = intervals[window][1] if window < len(intervals) else None
                if closing is None or closing >= deadline:
                    assert record >= 32 or record % 32 in written, f"{self.name}: record {record} late on an unwritten slot"
                    late += 1
                else:
                    slack = cycles[deadline] - cycles[closing]
                    assert slack >= ESTIMATE_WAIT, f"{self.name}: record {record} decided by cycle timing"
                record += 1
            written |= {(window - 15) % 32 for window in range(15, len(intervals))}
        assert late == self.late_before_reset + self.model.late_count, (late, self.model.late_count)

    # Output

    def throughput(self):
        self.commands.append("F")

    def save(self):
        self.check_deadlines()
        self.idle(QUIET)
        self.sync()
        self.commands.append("E")
        header = f"# Made by tests/gen_cases.py ({self.name}, seed {self.seed}); python3 tests/gen_cases.py {self.name}"
        stim = [header, f"T {self.cycles + 1000}", *self.commands]
        (CASES / f"{self.name}.stim").write_text("\n".join(stim) + "\n")
        (CASES / f"{self.name}.expect").write_text("\n".join([header, *self.expected]) + "\n")
        print(f"{self.name}: {self.ordinal} beats, {self.outputs} output beats, about {self.cycles} cycles")


def channel(case, beats, levels=False, **settings):
    # Continue the pilot spacing of the beats already sent
    offset = case.phase
    stream = make_stream(beats + offset, case.random.randrange(1 << 30), **settings)
    if levels:
        return stream.data[offset:], stream.pilot[offset:], stream.levels[offset:]
    return stream.data[offset:], stream.pilot[offset:]


def bit_errors(case, first_ordinal, levels):
    """Share of LLR signs that disagree with the sent labels, as a check of the model's sense."""
    errors = 0
    total = 0
    for line in case.expected:
        ordinal, llr_pilot, text = line.split()
        source = int(ordinal) - 192 - first_ordinal
        if source < 0 or source >= len(levels):
            continue
        data = int(text, 16)
        for symbol, sent in enumerate(levels[source]):
            llrs = [(data >> (30 * symbol + 5 * k)) & 31 for k in range(6)]
            llrs = [value - 32 if value & 16 else value for value in llrs]
            if sent is None:
                assert llrs == [0] * 6 and llr_pilot == "1", (ordinal, symbol)
                continue
            for dimension in range(2):
                label = sent[dimension] ^ (sent[dimension] >> 1)
                for k in range(3):
                    bit = (label >> (2 - k)) & 1
                    llr = llrs[3 * dimension + k]
                    total += 1
                    errors += (llr > 0 and bit == 1) or (llr < 0 and bit == 0)
    return errors / total


def boundary_stream(case, beats, grid, pilot_point):
    data = []
    pilot = []
    for beat in range(case.phase, case.phase + beats):
        is_pilot = beat % 8 == 0
        symbols = []
        for i in range(16):
            if is_pilot and i % 8 == 0:
                symbols.append(pilot_point)
                continue
            point = [(2 * case.random.randrange(8) - 7) * grid for _ in range(2)]
            if case.random.random() < 0.15:
                dimension = case.random.randrange(2)
                point[dimension] = (2 * case.random.randrange(1, 8) - 8) * grid + case.random.randint(-3, 3)
            symbols.append(tuple(max(-128, min(127, value)) for value in point))
        data.append(pack_symbols(symbols))
        pilot.append(int(is_pilot))
    return data, pilot


def shaped_priors():
    return priors(0, 2, 6, 12)


# Error energies that one symbol can carry within 4 LSB of its level, and their error vectors
ERROR_VECTORS = {}
for error_i in range(-4, 5):
    for error_q in range(-4, 5):
        if error_i * error_i + error_q * error_q <= 16:
            ERROR_VECTORS.setdefault(error_i * error_i + error_q * error_q, []).append((error_i, error_q))
ERROR_ENERGIES = sorted(ERROR_VECTORS)

# Totals that n symbols can carry, for n up to 63
REACHABLE = [{0}]
for _ in range(63):
    REACHABLE.append({low + energy for low in REACHABLE[-1] for energy in ERROR_ENERGIES})


def split_energy(case, total, count):
    """Error energies of count symbols, each near the mean, that add up to total."""
    assert total in REACHABLE[count], total
    energies = []
    rest = total
    for left in range(count - 1, -1, -1):
        mean = rest / (left + 1)
        choices = [energy for energy in ERROR_ENERGIES if rest - energy in REACHABLE[left]]
        nearest = min(abs(energy - mean) for energy in choices)
        energy = case.random.choice([energy for energy in choices if abs(energy - mean) <= nearest + 1])
        energies.append(energy)
        rest -= energy
    return energies


def rounding_edge(count, energy):
    """True when the Newton step's product r0 d for the energy sum lies less than 2^9 below a
    multiple of 2^15, so that an error in its bits 9 and up changes r1, and when a change of r1
    by one moves the demap scale."""
    mantissa, shift = normalize(energy)
    seed = SEEDS[(mantissa >> 9) & 63]
    correction = ((1 << 32) - mantissa * seed) >> 16
    if (seed * correction) % (1 << 15) < (1 << 15) - (1 << 9):
        return False
    inverse = mantissa_reciprocal(mantissa)
    scale = (count * inverse) >> shift
    return scale < 65535 and (count * (inverse + 1)) >> shift != scale


def interval_with_energies(case, energies, grid=16, pilot_point=(80, 80)):
    """One aligned 8-beat interval whose data symbols of polarization p carry the error
    energies energies[p], 63 of them, on random levels."""
    order = [case.random.sample(energies[p], len(energies[p])) for p in range(2)]
    data = []
    for beat in range(8):
        symbols = []
        for i in range(16):
            polarization, lane = divmod(i, 8)
            if beat == 0 and lane == 0:
                symbols.append(pilot_point)
                continue
            error = case.random.choice(ERROR_VECTORS[order[polarization].pop()])
            levels = [(2 * case.random.randrange(8) - 7) * grid for _ in range(2)]
            symbols.append((levels[0] + error[0], levels[1] + error[1]))
        data.append(pack_symbols(symbols))
    return data, [1] + [0] * 7


def error_vectors(grid):
    """Error vectors that one symbol can carry at grid step H, by error energy. A component
    from -H to H - 1 fits every level, and a larger one only the outer level on its side."""
    low = min(-grid, 7 * grid - 128)
    high = max(grid - 1, 127 - 7 * grid)
    vectors = {}
    for error_i in range(low, high + 1):
        for error_q in range(low, high + 1):
            vectors.setdefault(error_i * error_i + error_q * error_q, []).append((error_i, error_q))
    return vectors


def error_symbol(case, error, grid):
    point = []
    for component in error:
        if -grid <= component < grid:
            level = 2 * case.random.randrange(8) - 7
        else:
            level = 7 if component > 0 else -7
        point.append(level * grid + component)
    return tuple(point)


def interval_of_energies(case, energies, vectors, grid, pilot_point):
    """One aligned 8-beat interval whose 63 data symbols of polarization p carry the error
    energies energies[p], in random order and on random levels."""
    order = [case.random.sample(energies[p], len(energies[p])) for p in range(2)]
    data = []
    for beat in range(8):
        symbols = []
        for i in range(16):
            polarization, lane = divmod(i, 8)
            if beat == 0 and lane == 0:
                symbols.append(pilot_point)
                continue
            energy = order[polarization].pop()
            symbol = error_symbol(case, case.random.choice(vectors[energy]), grid)
            assert front_end_terms(*symbol, grid)[0] == energy, (symbol, energy)
            symbols.append(symbol)
        data.append(pack_symbols(symbols))
    return data, [1] + [0] * 7


def threshold_step(count, energy, gate):
    """Gate threshold of a window by the plan's estimator, before its limits, and how far the
    product P = Mw rn lies below the next multiple of 2^s, where the threshold steps up."""
    count_mantissa, count_shift = normalize(count)
    inverse = mantissa_reciprocal(count_mantissa)
    product_mantissa, product_shift = normalize(energy * gate)
    shift = 35 + count_shift - product_shift
    product = product_mantissa * inverse
    return product >> shift, (1 << shift) - (product & ((1 << shift) - 1))


def threshold_edges(count, energy, gate, low, high, usable):
    """Ranges of interval totals from low to high that give the window (count, energy + total)
    a threshold T in usable whose product lies less than 2^9 below a step, so that an error
    in its bits 9 and up moves T to T + 1."""
    ranges = []
    count_mantissa, count_shift = normalize(count)
    inverse = mantissa_reciprocal(count_mantissa)
    product_low = (energy + low) * gate
    product_high = (energy + high) * gate
    for exponent in range(max(15, product_low.bit_length() - 1), product_high.bit_length()):
        drop = exponent - 15
        shift = 35 + count_shift - exponent
        first = max(product_low, 1 << exponent) >> drop
        last = min(product_high, (2 << exponent) - 1) >> drop
        for mantissa in range(first, last + 1):
            product = mantissa * inverse
            if (1 << shift) - (product & ((1 << shift) - 1)) > 1 << 9 or (product >> shift) not in usable:
                continue
            total_low = -(-max(product_low, mantissa << drop) // gate) - energy
            total_high = min(product_high, ((mantissa + 1) << drop) - 1) // gate - energy
            if total_low <= total_high:
                ranges.append((total_low, total_high))
    return ranges


def split_total(case, total, count, cap, energies):
    """count error energies from the sorted list energies, each at most cap, that add up to
    total, spread around their mean. The total must leave a tenth of count times cap spare."""
    for _ in range(50):
        values = []
        rest = total
        for left in range(count, 2, -1):
            low = max(0, rest - int(0.9 * (left - 1) * cap))
            high = min(cap, rest)
            want = min(high, max(low, rest / left * case.random.uniform(0.4, 1.6)))
            index = bisect.bisect_right(energies, want) - 1
            if index < 0 or energies[index] < low:
                index += 1
            if index >= len(energies) or energies[index] > high:
                break
            values.append(energies[index])
            rest -= energies[index]
        else:
            present = set(energies)
            firsts = [energy for energy in energies
                      if rest - cap <= energy <= min(cap, rest) and rest - energy in present]
            if firsts:
                first = case.random.choice(firsts)
                return values + [first, rest - first]
    raise ValueError(f"no split of {total} into {count} energies of at most {cap}")


def place_markers(data, lengths, pilot_point):
    """Markers for intervals of the given lengths. An 8-beat interval has its marker on
    its first beat, a longer one a displaced marker that restarts it, so that it
    lasts 9 to 15 beats. Lane 0 of each polarization carries the pilot point there."""
    data = list(data)
    pilot = [0] * len(data)
    beat = 0
    for length in lengths:
        marker = beat + length - 8
        symbols = unpack_symbols(data[marker])
        symbols[0] = pilot_point
        symbols[8] = pilot_point
        data[marker] = pack_symbols(symbols)
        pilot[marker] = 1
        beat += length
    assert beat == len(data)
    return data, pilot


# Test cases

def workload():
    case = Case("workload", 1)
    case.write(PRIOR, shaped_priors())
    slips = [(300, 0, 1), (517, 1, 3), (700, 0, 3), (801, 1, 1)]
    first = case.ordinal
    data, pilot, levels = channel(case, 1000, levels=True, shaping=0.02, noise_rms=5.0, phase_rms=0.05, slips=slips)
    case.beats((data, pilot))
    errors = bit_errors(case, first, levels)
    print(f"workload: model bit error rate {errors:.4f}")
    assert errors < 0.02, errors
    values = case.status()
    assert values[INTERVALS] == 125
    case.throughput()
    case.save()


def core_reset():
    case = Case("core_reset", 2)
    case.write(GRID, 18)
    case.write(PRIOR, shaped_priors())
    settings = dict(shaping=0.02, noise_rms=5.0, phase_rms=0.03, grid=18, pilot_point=(90, 90))
    case.write(PILOT_X, 90 | (90 << 8))
    case.write(PILOT_Y, 90 | (90 << 8))

    # Reset mid-interval, with outputs flowing
    case.beats(channel(case, 300, slips=[(150, 1, 2)], **settings))
    case.core_reset(30, edge=EST_X)

    # Reset before the first LLR leaves
    case.beats(channel(case, 420, slips=[(250, 0, 1)], **settings))
    case.status()
    case.read(GRID)
    case.beats(channel(case, 101, **settings))
    case.core_reset(40, during=EST_Y, after=COUNT, edge=EST_Y)

    # A reset of one cycle right behind the closing beat of an interval, which is
    # still in the front end when the reset acts. It must neither close an
    # interval nor reach the sums of the new interval 0.
    case.beats(channel(case, 104, **settings))
    case.short_core_reset(1)
    case.beats(channel(case, 330, **settings))
    case.status()
    case.read(PRIOR)
    case.save()


def axi_reset():
    case = Case("axi_reset", 3)
    configuration = {
        CTRL: 0x1,
        GRID: 17,
        PRIOR: priors(1, 3, 7, 13),
        SLIP: (5 << 8) | 20,
        GATE: (20 << 16) | 0x50,
        MIN_COUNT: 100,
        PHASE: 40,
        PILOT_X: 85 | (85 << 8),
        PILOT_Y: 85 | (85 << 8),
    }
    for address, value in configuration.items():
        case.write(address, value)
    case.beats(channel(case, 350, shaping=0.02, noise_rms=4.0, phase_rms=0.02, grid=17, pilot_point=(85, 85),
                       slips=[(200, 0, 1)]))
    case.idle(QUIET)
    case.sync()
    for address in configuration:
        assert case.read(address) == configuration[address]

    # Reset after writes, with the stream paused; every register returns to its default
    case.axi_reset(8, after=GRID, pending=(PHASE, 0x99))
    for address in (ID, *CONFIG):
        case.read(address)
    case.beats(channel(case, 300, shaping=0.02, noise_rms=4.0, phase_rms=0.02, slips=[(100, 1, 3)]))

    # Reset beside the running stream, with default registers
    case.queued_axi_reset(10, CTRL)
    case.beats(channel(case, 120, shaping=0.02, noise_rms=4.0, phase_rms=0.02))
    case.queued_read(GATE)
    case.beats(channel(case, 180, shaping=0.02, noise_rms=4.0, phase_rms=0.02))
    case.status()
    case.save()


def gaps():
    case = Case("gaps", 4)
    case.write(PRIOR, shaped_priors())
    stream = channel(case, 720, shaping=0.02, noise_rms=5.0, phase_rms=0.07, slips=[(333, 0, 1), (450, 1, 1)])
    long_gaps = {203: 250, 407: 230, 520: 60}

    def gap():
        beat = gap.beat
        gap.beat += 1
        if beat in long_gaps:
            return long_gaps[beat]
        if 600 <= beat < 640:
            return 1
        draw = case.random.random()
        if draw < 0.15:
            return case.random.randint(1, 4)
        if draw < 0.18:
            return case.random.randint(8, 40)
        return 0

    gap.beat = 0
    case.beats(stream, gap)
    case.status()
    case.save()


def framed_beats(case, lengths, pause=0, noise=(6.0, 3.0)):
    """Intervals of the given lengths, noisier in the first half, with a pause after the
    closing beat of every interval when pause is set."""
    total = sum(lengths)
    noisy = make_stream(total // 2, case.random.randrange(1 << 30), shaping=0.02, noise_rms=noise[0],
                        phase_rms=0.03)
    quiet = make_stream(total - total // 2, case.random.randrange(1 << 30), shaping=0.02, noise_rms=noise[1],
                        phase_rms=0.03)
    data, pilot = place_markers(noisy.data + quiet.data, lengths, (80, 80))
    closing = set()
    beat = 0
    for length in lengths:
        beat += length
        closing.add(beat - 1)

    def gap():
        gap.beat += 1
        return pause if gap.beat - 1 in closing else 0

    gap.beat = 0
    case.beats((data, pilot), gap)


def pilot_markers():
    case = Case("pilots", 5)
    case.write(PRIOR, shaped_priors())
    slips = [(212, 0, 1), (340, 1, 3), (470, 0, 2)]
    data, pilot = channel(case, 680, shaping=0.02, noise_rms=4.0, phase_rms=0.02, slips=slips)
    data = list(data)
    pilot = list(pilot)

    def extra_beat():
        return case.random.getrandbits(256)

    # Edits from the end backwards, so that earlier positions hold
    # Two lost beats close together bring 18 intervals to 158 beats, near the
    # 160 within which every record is formed in time at full rate
    edits = [
        (616, "spurious"),     # marker on a data beat at count 4, then the real one is ignored
        (560, "late_twice"),   # late marker, then a second displaced marker in the same interval
        (488, "missing"),
        (440, "late"),         # one beat inserted ahead of the pilot: restart at count 1
        (360, "early"),
        (344, "early"),        # one beat lost ahead of the pilot: restart at count 7
        (208, "missing"),
        (168, "early4"),       # four beats lost: restart at count 4
        (96, "late"),
        (40, "missing"),
    ]
    for position, kind in edits:
        assert pilot[position] == 1
        if kind == "missing":
            pilot[position] = 0
        elif kind == "late":
            data.insert(position, extra_beat())
            pilot.insert(position, 0)
        elif kind == "early":
            del data[position - 1]
            del pilot[position - 1]
        elif kind == "early4":
            del data[position - 4:position]
            del pilot[position - 4:position]
        elif kind == "late_twice":
            data.insert(position, extra_beat())
            pilot.insert(position, 0)
            pilot[position + 4] = 1
        elif kind == "spurious":
            pilot[position - 4] = 1
    case.beats((data, pilot))

    # More intervals, so that the record memory holds words of records 64 to 95
    # when the core is reset below, whose tags equal those of records 0 to 31
    case.beats(channel(case, 288, shaping=0.02, noise_rms=4.0, phase_rms=0.02))
    values = case.status()
    assert values[REALIGN] >= 6 and values[MISSING] >= 3, values
    assert 112 <= values[INTERVALS] <= 140, values

    # Six intervals of 15 beats and one of 12 stretch intervals k - 2 to k + 15
    # to 190 beats for twelve records. Each of them is fetched before its window
    # is done, because the read side nears it, and finds in its slot a word from
    # before the reset with a matching tag. The window completes in the pause
    # after its last interval, and the record must read its scales again. No
    # record is late.
    case.core_reset(16, during=REALIGN, after=LATE)
    framed_beats(case, [8] * 40 + [15] * 6 + [12] + [8] * 44, pause=PAUSE)

    # Two displaced markers three intervals apart, then full rate. The read side
    # then starts records at another phase of the estimator's own reads, where a
    # record fetch loses two cycles to them, and the broadcast must still keep
    # up with intervals of eight beats.
    framed_beats(case, [14, 8, 8, 9] + [8] * 44)
    values = case.status()
    assert values[REALIGN] == 9 and values[LATE] == 0, values

    # Records at their deadlines, with a pause after every closing beat so that
    # each window is complete before the next beat. Intervals 0 to 15 last 167
    # beats, so record 0 is just in time (its window closes at beat 166, the
    # deadline is beat 167), record 1 is just late (intervals 0 to 16 last 176
    # beats) and record 2 just in time again. Further on, 18 intervals of 191
    # beats keep twelve records just in time, 18 of 192 make twelve just late,
    # and nine intervals of 15 beats make a longer run of late records. LATE
    # counts each late interval once.
    case.core_reset(16, during=LATE, after=LATE)
    lengths = ([15] * 5 + [12] + [8] * 10 + [9, 14] + [8] * 20 + [15] * 6 + [13] + [8] * 20
               + [15] * 6 + [14] + [8] * 20 + [15] * 9 + [8] * 30)
    framed_beats(case, lengths, pause=PAUSE, noise=(5.0, 5.0))
    values = case.status()
    assert values[LATE] == case.model.late_count and values[LATE] >= 25, values
    case.save()


def slips():
    case = Case("slips", 6)
    case.write(PRIOR, shaped_priors())
    settings = dict(shaping=0.015, noise_rms=4.0, phase_rms=0.02)
    events = [(203, 0, 1), (203, 1, 3), (260, 0, 1), (264, 1, 2), (331, 0, 3), (336, 1, 1),
              (395, 0, 2), (400, 0, 2), (452, 1, 3), (456, 1, 1)]
    case.beats(channel(case, 480, slips=events, **settings))
    case.write(CTRL, 0x2)
    case.beats(channel(case, 96, slips=[(40, 0, 1)], **settings))
    case.write(CTRL, 0x3)
    case.write(SLIP, (6 << 8) | 4)
    case.beats(channel(case, 200, slips=[(20, 0, 1), (100, 1, 3), (104, 1, 1)], **settings))
    case.status()

    # An interval without a usable pilot (missing, then displaced) whose next pilot
    # shows a half turn. Its states come from the next pilot alone, and with the low
    # slip weight the second state's weight shows in the LLRs.
    data, pilot = channel(case, 160, slips=[(44, 0, 2), (100, 1, 2)], **settings)
    pilot = list(pilot)
    markers = [beat for beat, marker in enumerate(pilot) if marker]
    pilot[markers[5]] = 0
    pilot[markers[9]] = 0
    pilot[markers[9] + 3] = 1
    case.beats((data, pilot))
    case.beats(channel(case, 200, **settings))
    values = case.status()
    assert values[MISSING] >= 1 and values[REALIGN] >= 3, values
    case.save()


def gate_lock():
    case = Case("gate_lock", 7)
    case.write(GRID, 16)
    case.write(GATE, (4 << 16) | 0x40)
    case.write(MIN_COUNT, 128)
    case.write(PRIOR, shaped_priors())
    case.beats(channel(case, 400, shaping=0.02))
    locked = case.status()
    assert locked[EST_X] & 0xFFFF == 0xFFFF, hex(locked[EST_X])
    # The noiseless window leaves the threshold at the floor of 4 LSB^2, so
    # noise shuts the gate until the count falls below the minimum, the
    # estimates hold and the gate opens again. Status is read once there.
    shut = None
    data, pilot = channel(case, 520, shaping=0.02, noise_rms=8.0, phase_rms=0.03)
    for beat in zip(data, pilot):
        case.beat(*beat)
        if shut is None and case.model.read(COUNT) & 0xFFF < 128:
            shut = case.status()
    assert shut is not None and shut[EST_X] == locked[EST_X], shut
    recovered = case.status()
    for address in (EST_X, EST_Y):
        assert recovered[address] & 0xFFFF not in (0xFFFF, 0), hex(recovered[address])
    assert (recovered[COUNT] & 0xFFF) >= 128, hex(recovered[COUNT])
    case.save()


def full_scale():
    case = Case("full_scale", 8)
    corners = (-128, 127, -127, 126, 0, -1, 1)

    def corner_stream(beats, pilot_every=8):
        data = []
        pilot = []
        for beat in range(beats):
            symbols = []
            for _ in range(16):
                pair = []
                for _ in range(2):
                    if case.random.random() < 0.5:
                        pair.append(case.random.choice(corners))
                    else:
                        pair.append(case.random.randint(-128, 127))
                symbols.append(tuple(pair))
            data.append(pack_symbols(symbols))
            pilot.append(int(beat % pilot_every == 0))
        return data, pilot

    case.write(PRIOR, priors(63, 63, 63, 63))
    case.beats(corner_stream(240))
    case.write(GRID, 31)
    case.write(PHASE, 255)
    case.beats(corner_stream(200))
    case.write(GRID, 1)
    case.write(SLIP, 63)
    case.beats(corner_stream(200))
    case.write(GRID, 0)
    case.write(PRIOR, priors(0, 63, 0, 63))
    case.write(PILOT_X, 0x7F80)
    case.write(PILOT_Y, 0x807F)
    case.beats(corner_stream(200))
    case.write(GRID, 18)
    case.beats(channel(case, 200, noise_rms=40.0, grid=18, pilot_point=(127, -128)))

    # Strong residual phase, so that the outer rings take the least scale
    case.write(GRID, 16)
    case.write(PRIOR, shaped_priors())
    case.write(PILOT_X, 0x5050)
    case.write(PILOT_Y, 0x5050)
    case.beats(channel(case, 320, shaping=0.02, noise_rms=3.0, phase_rms=0.1))
    phase = case.status()
    assert (phase[EST_X] >> 16) * 98 >> 5 > 63, hex(phase[EST_X])

    # Priors far steeper than any shaping of the plan, at a noise level where the
    # inner neighbour of a sliced level of amplitude 3 or 5 often has the least
    # metric while the outer neighbour's metric, with its prior, passes 128, so
    # that the compares on clipped metrics see both orders near the top of their
    # range
    case.write(PRIOR, priors(0, 40, 63, 63))
    case.beats(channel(case, 800, shaping=0.02, noise_rms=4.5, phase_rms=0.01))
    steep = case.status()
    assert 1200 < steep[EST_Y] & 0xFFFF < 2600, hex(steep[EST_Y])
    case.save()


def configuration():
    case = Case("config_axi", 9)
    settings = dict(shaping=0.02, noise_rms=5.0, phase_rms=0.03)
    case.write(PRIOR, shaped_priors(), order=1, skew=2)
    case.beats(channel(case, 230, slips=[(100, 0, 1)], **settings))

    # Reads and harmless writes beside the stream
    case.queued_read(ID)
    case.beats(channel(case, 10, **settings))
    case.queued_read(PRIOR, rready_delay=3)
    case.beats(channel(case, 10, **settings))
    case.queued_write(PRIOR, 0xFFFF_FFFF, 0x0)
    case.beats(channel(case, 10, **settings))
    case.queued_write(0x100, 0x1234_5678, 0xF, order=2, skew=1)
    case.beats(channel(case, 10, **settings))
    case.queued_write(INTERVALS, 0xFFFF_FFFF, 0xF, order=1, skew=3, bready_delay=2)
    case.beats(channel(case, 10, **settings))
    case.queued_write(ID, 0, 0xF)
    case.queued_read(ID)
    case.beats(channel(case, 40, **settings))

    # Configuration written during traffic, in every AXI order
    case.write(PRIOR, priors(0, 1, 4, 9), order=0)
    case.beats(channel(case, 45, slips=[(30, 1, 1)], **settings))
    case.write(GATE, (8 << 16) | 0x30, order=1, skew=1)
    case.beats(channel(case, 53, **settings))
    case.write(SLIP, (7 << 8) | 9, order=2, skew=1, bready_delay=1)
    case.beats(channel(case, 61, slips=[(20, 0, 3)], **settings))
    case.write(PHASE, 60, order=2, skew=3, bready_delay=3)
    case.beats(channel(case, 40, **settings))
    case.write(MIN_COUNT, 200, order=1, skew=2)
    case.beats(channel(case, 40, **settings))
    case.write(PILOT_Y, 0x4F51, order=0, bready_delay=4)
    case.beats(channel(case, 40, **settings))

    # Byte strobes, read-only and unmapped addresses
    case.write(PRIOR, priors(5, 5, 5, 5), strb=0x2)
    case.read(PRIOR)
    case.write(PRIOR, priors(2, 3, 8, 14), strb=0x5, order=1, skew=1)
    case.read(PRIOR, rready_delay=2)
    case.write(GATE, 0xABCD_0045, strb=0xC)
    case.read(GATE)
    case.write(GATE, 0x0000_0045, strb=0x1)
    case.read(GATE)
    case.write(ID, 0xFFFF_FFFF)
    case.read(ID)
    case.write(REALIGN, 0xFFFF_FFFF)
    case.write(0x028, 0xFFFF_FFFF)
    case.write(0xFFC, 0xFFFF_FFFF, order=2, skew=2)
    for address in (0x028, 0x03C, 0x05C, 0x100, 0x800, 0xFFC):
        case.read(address)

    # One byte at a time into every register with fields
    for address, value in ((CTRL, 0x0000_0002), (GRID, 0x0000_0011), (SLIP, 0x0000_0812),
                           (MIN_COUNT, 0x0000_0150), (PHASE, 0x0000_0030), (PILOT_X, 0x0000_4C53),
                           (PILOT_Y, 0x0000_524E), (GATE, 0x0012_0038)):
        for byte in range(4):
            case.write(address, value ^ 0xA5A5_A5A5, strb=0xF & ~(1 << byte))
            case.read(address)
            case.write(address, value, strb=1 << byte)
        case.write(address, value)
        case.read(address)
    case.beats(channel(case, 60, grid=17, pilot_point=(83, 76), **settings))

    # Read and write of one register in one cycle
    case.read_write(PHASE, 33)
    case.read(PHASE)
    case.read_write(MIN_COUNT, 96, strb=0x1)
    case.read(MIN_COUNT)
    case.beats(channel(case, 160, **settings))
    case.status()
    case.save()


def estimates():
    case = Case("estimates", 10)
    case.write(PRIOR, shaped_priors())

    # Noise that rises and falls, so that the window sums sweep the
    # reciprocal's mantissas, with the estimates read at every step
    for noise in (1.0, 2.0, 3.0, 4.5, 6.0, 8.0, 11.0, 15.0, 20.0, 26.0, 18.0, 10.0, 5.0, 2.5):
        case.beats(channel(case, 64, shaping=0.02, noise_rms=noise, phase_rms=0.04))
        swept = case.status()

    # A wide grid with little noise, for the largest ring scales
    case.write(GRID, 18)
    case.write(PILOT_X, 90 | (90 << 8))
    case.write(PILOT_Y, 90 | (90 << 8))
    case.beats(channel(case, 320, shaping=0.02, noise_rms=0.5, phase_rms=0.005, grid=18, pilot_point=(90, 90)))
    clean = case.status()
    assert clean[EST_X] & 0xFFFF > 8 * (swept[EST_X] & 0xFFFF), (hex(clean[EST_X]), hex(swept[EST_X]))

    # Grid points with a few symbols near the decision boundaries, which the
    # gate leaves out, so that the largest scales meet LLRs short of saturation
    case.beats(boundary_stream(case, 320, 18, (90, 90)))
    case.status()

    # Error energies chosen interval by interval, so that the window's energy sum
    # of each polarization lands on values whose reciprocal lies just below a
    # rounding step of the Newton step, where an error in a low product bit
    # changes r1 and the demap scale. The estimates are read after every window.
    case.core_reset(16)
    case.write(GRID, 16)
    case.write(PILOT_X, 0x5050)
    case.write(PILOT_Y, 0x5050)
    history = [[], []]
    edges = 0
    for interval in range(112):
        energies = []
        for polarization in range(2):
            leaving = history[polarization][-32] if len(history[polarization]) >= 32 else 0
            base = case.model.window_energy[polarization] - leaving
            count = min(len(history[polarization]) + 1, 32) * 63
            low, high = 63, 4 * 63
            targets = [total for total in range(low, high + 1) if rounding_edge(count, base + total)]
            if interval >= 8 and targets:
                total = case.random.choice(targets)
            else:
                # No total lands on a step; keep the mean near 2 LSB^2 a symbol
                total = case.random.randint(low, high) if base < 2 * count else case.random.randint(low, 2 * 63)
            history[polarization].append(total)
            energies.append(split_energy(case, total, 63))
        case.beats(interval_with_energies(case, energies))
        for polarization in range(2):
            assert case.model.window_count[polarization] == min(len(history[polarization]), 32) * 63
            assert case.model.window_energy[polarization] == sum(history[polarization][-32:])
            edges += rounding_edge(case.model.window_count[polarization], case.model.window_energy[polarization])
        case.idle(ESTIMATE_WAIT)
        case.read(EST_X)
        case.read(EST_Y)
    print(f"estimates: {edges} windows at a rounding step of the reciprocal")
    assert edges >= 100, edges
    case.save()


def configuration_midinterval():
    case = Case("config_midinterval", 11)
    grid = 16
    settings = dict(shaping=0.02, noise_rms=8.0, phase_rms=0.03)
    case.write(PRIOR, shaped_priors())

    # Pauses part way through an interval, at every position and both parities. The read side
    # is 24 intervals behind, so it pauses at the same position of an interval of the same
    # parity, whose remaining beats must keep the grid step and priors taken at its start.
    pauses = []
    for position in range(1, 8):
        pauses.append((0, position, GRID if position % 2 else PRIOR))
        pauses.append((1, position, PRIOR if position % 2 else GRID))
    case.random.shuffle(pauses)
    grids = iter([20, 13, 18, 22, 15, 19, 16])
    prior_values = iter([priors(8, 0, 4, 20), priors(0, 6, 1, 9), priors(10, 2, 12, 0), priors(0, 9, 3, 16),
                         priors(5, 0, 8, 2), priors(1, 12, 0, 14), shaped_priors()])

    def resume(beats, shadow):
        # The remaining beats of the read side's interval, demapped with the new settings
        # taken at once, must change the LLRs of every partition, or the pause tests nothing
        data, pilot = channel(case, beats, grid=grid, **settings)
        if shadow is None:
            case.beats((data, pilot))
            return
        remaining = 8 - case.model.buffer[(case.ordinal - DELAY_BEATS) % BUFFER_WORDS][2]
        first = len(case.expected)
        case.beats((data, pilot))
        expected = [int(line.split()[2], 16) for line in case.expected[first:first + remaining]]
        early = [shadow.beat(*beat)[1] for beat in zip(data[:remaining], pilot[:remaining])]
        for partition in range(4):
            field = ((1 << 120) - 1) << (120 * partition)
            assert any((old ^ new) & field for old, new in zip(expected, early)), (first, partition)

    # First pause once the read side runs
    target = 25
    shadow = None
    for parity, position, address in pauses:
        target += case.random.randint(2, 4)
        target += (target - parity) % 2
        resume(8 * target + position - case.ordinal, shadow)

        # Read side at the same position of an interval of the same parity
        _, interval, read_position, _ = case.model.buffer[(case.ordinal - DELAY_BEATS) % BUFFER_WORDS]
        assert (interval % 2, read_position) == (parity, position), (interval, read_position)

        if address == GRID:
            grid = next(grids)
            case.write(GRID, grid)
        else:
            case.write(PRIOR, next(prior_values))
        shadow = copy.deepcopy(case.model)
        shadow.read_grid = shadow._grid()
        shadow.read_priors = shadow._priors()

    resume(32 - case.phase, shadow)
    case.status()
    case.save()


def edge_interval(case, history, threshold, mean, gate, energies, usable):
    """Error energies of one polarization's 63 data symbols for the next interval, with its
    passing count and total. One symbol sits at the threshold T in force and the others that
    fail lie above it, the first at the least energy above T. The passing total is put where
    the window that the interval closes has its threshold product just below a step, when
    such a total is in reach."""
    base_count = sum(count for count, _ in history[-31:])
    base_energy = sum(energy for _, energy in history[-31:])
    cap = max(energy for energy in energies if energy <= threshold)
    above = [energy for energy in energies if energy > threshold]
    at = cap if above else 0

    def totals(count):
        low = max(at, int(0.5 * count * mean))
        high = min(at + int(0.9 * (count - 1) * cap), int(1.5 * count * mean))
        return min(low, high), high

    counts = list(range(40, 63)) if above else [63]
    choices = []
    for count in counts:
        for total_low, total_high in threshold_edges(base_count + count, base_energy, gate, *totals(count), usable):
            choices.append((count, total_low, total_high))
    if choices:
        count, total_low, total_high = case.random.choice(choices)
    else:
        count = counts[-1]
        total_low, total_high = totals(count)
    total = case.random.randint(total_low, total_high)
    if choices:
        window = (base_count + count, base_energy + total)
        threshold_next, below_step = threshold_step(*window, gate)
        assert below_step <= 1 << 9 and threshold_next in usable, (window, gate)
        assert threshold_next == gate_threshold(*window, gate, 1), (window, gate)

    symbols = split_total(case, total - at, count - bool(above), cap, energies)
    if above:
        symbols += [at, above[0]] + [case.random.choice(above) for _ in range(62 - count)]
    return symbols, count, total, bool(choices)


def gate_thresholds():
    case = Case("thresholds", 12)
    case.write(PRIOR, shaped_priors())

    # Noise and gate constant stepped together at the default grid
    steps = ((0x40, 1.5), (0x40, 4.0), (0x18, 6.0), (0xFF, 3.0), (0x80, 10.0), (0x2C, 20.0), (0x0C, 5.0),
             (0x40, 8.0))
    for gate, noise in steps:
        case.write(GATE, (16 << 16) | gate)
        case.beats(channel(case, 48, shaping=0.02, noise_rms=noise, phase_rms=0.03))
        case.status()

    # Error energies chosen interval by interval, first at the default grid step, where a symbol
    # carries at most 512 LSB^2, then at a step of 2, where it carries up to 25,992 LSB^2. The
    # symbols at T and just above it make a threshold one too high or too low change the gated
    # count. Most windows get a total whose threshold product lies just below a step of T, so
    # that a small error in the product shows two intervals later. COUNT is read after every
    # interval.
    # (grid step, [(gate constant, mean error energy at the start and the end, intervals)])
    sections = (
        (16, ((0x40, 20, 110, 16), (0x80, 12, 55, 16), (0x1B, 100, 260, 16), (0x5A, 80, 30, 16))),
        (2, ((0x40, 300, 1500, 24), (0xFF, 150, 1500, 24), (0x1B, 1500, 14000, 24), (0x28, 8000, 2000, 24),
             (0x8C, 400, 2500, 20), (0xFF, 1500, 6000, 10), (0x30, 3000, 800, 20))),
    )
    for grid, segments in sections:
        vectors = error_vectors(grid)
        energies = sorted(vectors)
        usable = {energy - 1 for energy in energies if energy >= 2}
        case.write(GRID, grid)
        case.write(GATE, (1 << 16) | segments[0][0])
        case.core_reset(16)
        history = [[], []]
        edges = [0, 0]
        probes = [0, 0]
        seen = [set(), set()]
        for gate, start, end, intervals in segments:
            case.write(GATE, (1 << 16) | gate)
            for step in range(intervals):
                mean = start * (end / start) ** (step / (intervals - 1))
                index = case.model.closed_intervals
                interval_energies = []
                for polarization in range(2):
                    threshold = case.model.thresholds[polarization][index % 2]
                    symbols, count, total, edge = edge_interval(case, history[polarization], threshold, mean, gate,
                                                                energies, usable)
                    interval_energies.append(symbols)
                    history[polarization].append((count, total))
                    edges[polarization] += edge
                    probes[polarization] += threshold + 1 in symbols
                    seen[polarization].add(threshold)
                case.beats(interval_of_energies(case, interval_energies, vectors, grid, (80, 80)))
                for polarization in range(2):
                    window = history[polarization][-32:]
                    assert case.model.window_count[polarization] == sum(count for count, _ in window)
                    assert case.model.window_energy[polarization] == sum(energy for _, energy in window)
                case.idle(ESTIMATE_WAIT)
                case.read(COUNT)
        for polarization in range(2):
            thresholds = sorted(seen[polarization] - {THRESHOLD_LIMIT})
            print(f"thresholds: grid {grid}, polarization {polarization}: {edges[polarization]} windows at a step "
                  f"of T, {probes[polarization]} intervals with a symbol at T + 1, T from {thresholds[0]} to "
                  f"{thresholds[-1]}")
            assert edges[polarization] >= 10, edges
    case.status()
    case.save()


TESTS = {
    "workload": workload,
    "core_reset": core_reset,
    "axi_reset": axi_reset,
    "gaps": gaps,
    "pilots": pilot_markers,
    "slips": slips,
    "gate_lock": gate_lock,
    "full_scale": full_scale,
    "config_axi": configuration,
    "estimates": estimates,
    "config_midinterval": configuration_midinterval,
    "thresholds": gate_thresholds,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tests", nargs="*", metavar="test", help=", ".join(TESTS))
    names = parser.parse_args().tests or list(TESTS)
    unknown = [name for name in names if name not in TESTS]
    if unknown:
        parser.error(f"unknown test {unknown[0]}")
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names:
        TESTS[name]()


if __name__ == "__main__":
    main()
