# Beat-level reference model of kearney_sdm

from dataclasses import dataclass, field

from model.arithmetic import (
    THRESHOLD_LIMIT, demap_symbol, front_end_terms, gate_passes, gate_threshold, grid_step,
    likeliest_states, noise_scale, pack_llrs, phase_factor, pilot_metrics, reciprocal,
    ring_scales, signed, state_weights, unpack_symbols,
)
from model.record_memory import NO_POSITION, RecordMemory

DELAY_BEATS = 192
BUFFER_WORDS = 256
WINDOW_INTERVALS = 32
CENTER_OFFSET = 15
HISTORY = 4096

# Records 0 to 2 are fetched, and formed if they must, 17 beats before the readout of the
# interval before them starts; interval -1 is taken to start 8 beats before interval 0
EARLY_RECORDS = 3
EARLY_LEAD = 17

ID_VALUE = 0x5D4D0100

REGISTER_DEFAULTS = {
    0x004: 0x3,
    0x008: 16,
    0x00C: 0,
    0x010: (6 << 8) | 16,
    0x014: (16 << 16) | 0x40,
    0x018: 64,
    0x01C: 27,
    0x020: 0x5050,
    0x024: 0x5050,
}

REGISTER_MASKS = {
    0x004: 0x0000_0003,
    0x008: 0x0000_001F,
    0x00C: 0x3F3F_3F3F,
    0x010: 0x0000_0F3F,
    0x014: 0xFFFF_00FF,
    0x018: 0x0000_0FFF,
    0x01C: 0x0000_00FF,
    0x020: 0x0000_FFFF,
    0x024: 0x0000_FFFF,
}


@dataclass
class Interval:
    index: int
    start: int = 0
    length: int = 0
    pilot_first: bool = False
    pilot_position: int = NO_POSITION
    pilot_ok: bool = False
    restarted: bool = False
    grid: int = 16
    thresholds: tuple = (THRESHOLD_LIMIT, THRESHOLD_LIMIT)
    metrics: list = field(default_factory=lambda: [[0] * 4, [0] * 4])
    partition_stats: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(4)])


@dataclass
class Window:
    interval: int
    count: int
    energy: int
    phase: int
    inverse: int
    shift: int
    noise_scale: int
    threshold: int
    demap_scale: int
    phase_factor: int


@dataclass
class Record:
    interval: int
    states: list
    scales: list
    length: int
    pilot_first: bool
    pilot_position: int
    demap_scale: int
    phase_factor: int
    late: bool


def saturating_increment(value, bits):
    return min(value + 1, (1 << bits) - 1)


def symbol_value(value):
    return signed(value & 0xFF, 8), signed((value >> 8) & 0xFF, 8)


class SdmModel:

    # One call of beat() is one valid beat. The window, thresholds and estimates of an
    # interval count as done from the beat after its closing beat, as when enough idle cycles
    # follow the closing beat or the next beat that needs them is far enough away.

    def __init__(self, slip_states=2):
        if not 1 <= slip_states <= 4:
            raise ValueError("slip_states must be 1 to 4")
        self.slip_states = slip_states
        self.memories = [RecordMemory(), RecordMemory()]
        self.reset_axi()
        self.reset_core()

    # AXI registers

    def reset_axi(self):
        self.registers = dict(REGISTER_DEFAULTS)

    def write(self, address, value, strb=0xF):
        address &= 0xFFC
        if address not in self.registers:
            return
        byte_mask = 0
        for byte in range(4):
            if (strb >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        old = self.registers[address]
        new = (old & ~byte_mask) | (value & byte_mask)
        self.registers[address] = new & REGISTER_MASKS[address]

    def read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        status = {
            0x040: self.realign_count,
            0x044: self.missing_count,
            0x048: self.late_count,
            0x04C: self.closed_intervals & 0xFFFF_FFFF,
            0x050: self.demap_scale[0] | (self.phase[0] << 16),
            0x054: self.demap_scale[1] | (self.phase[1] << 16),
            0x058: self.window_count[0] | (self.window_count[1] << 16),
        }
        return status.get(address, 0)

    def _grid(self):
        return grid_step(self.registers[0x008])

    def _priors(self):
        value = self.registers[0x00C]
        return tuple((value >> (8 * i)) & 63 for i in range(4))

    def _pilot(self, polarization):
        return symbol_value(self.registers[0x020 + 4 * polarization])

    # Core state

    def reset_core(self):
        self.beats_written = 0
        self.buffer = [None] * BUFFER_WORDS

        self.current = None
        self.position_count = 0
        self.closed_intervals = 0
        self.realign_count = 0
        self.missing_count = 0
        self.late_count = 0

        self.thresholds = [[THRESHOLD_LIMIT] * 2, [THRESHOLD_LIMIT] * 2]
        self.window_count = [0, 0]
        self.window_energy = [0, 0]
        self.window_phase = [0, 0]
        self.demap_scale = [4096, 4096]
        self.phase = [0, 0]

        self.read_interval = -1
        self.read_grid = 16
        self.read_priors = (0, 0, 0, 0)
        self.read_past = -1
        self.next_record = 0

        self.intervals = {}
        self.windows = [{}, {}]
        self.records = [{}, {}]

    # Input side

    def _open_interval(self):
        index = self.closed_intervals
        interval = Interval(
            index=index,
            start=self.beats_written,
            grid=self._grid(),
            thresholds=(self.thresholds[0][index % 2], self.thresholds[1][index % 2]),
        )
        self.intervals[index] = interval
        self.intervals.pop(index - HISTORY, None)
        self.current = interval
        self.position_count = 0

    def _frame(self, pilot):
        interval = self.current
        pilot_beat = False
        if pilot:
            if self.position_count == 0 and not interval.restarted:
                interval.pilot_first = True
                pilot_beat = True
            elif not interval.restarted:
                interval.restarted = True
                interval.pilot_position = interval.length
                self.position_count = 0
                pilot_beat = True
                self.realign_count = saturating_increment(self.realign_count, 16)
            else:
                self.realign_count = saturating_increment(self.realign_count, 16)
        return pilot_beat

    def _front_end(self, symbols, pilot_beat):
        interval = self.current
        for i, (y_i, y_q) in enumerate(symbols):
            polarization, lane = divmod(i, 8)
            if lane == 0 and pilot_beat:
                continue
            energy, phase = front_end_terms(y_i, y_q, interval.grid)
            if gate_passes(energy, interval.thresholds[polarization]):
                stats = interval.partition_stats[2 * polarization + lane // 4]
                stats[0] += 1
                stats[1] += energy
                stats[2] += phase

    def _pilot_unit(self, symbols):
        shift = (self.registers[0x010] >> 8) & 15
        for polarization in (0, 1):
            received = symbols[8 * polarization]
            self.current.metrics[polarization] = pilot_metrics(
                received, self._pilot(polarization), shift)

    def _close_interval(self):
        interval = self.current
        index = interval.index
        interval.pilot_ok = interval.pilot_first and not interval.restarted
        if interval.length == 8 and not interval.pilot_first:
            self.missing_count = saturating_increment(self.missing_count, 16)

        minimum_count = self.registers[0x018]
        phase_weight = self.registers[0x01C]
        gate_enable = (self.registers[0x004] >> 1) & 1
        gate = self.registers[0x014] & 0xFF
        floor = self.registers[0x014] >> 16

        for polarization in (0, 1):
            stats = interval.partition_stats[2 * polarization: 2 * polarization + 2]
            count = stats[0][0] + stats[1][0]
            energy = stats[0][1] + stats[1][1]
            phase = stats[0][2] + stats[1][2]
            memory = self.memories[polarization]

            # Leaving terms before the slot is rewritten
            if index >= WINDOW_INTERVALS:
                leaving_count, leaving_energy, leaving_phase = memory.leaving(index)
            else:
                leaving_count, leaving_energy, leaving_phase = 0, 0, 0

            metrics = interval.metrics[polarization] if interval.pilot_first else [0] * 4
            memory.write_interval(index, count, energy, phase, metrics, interval.length,
                                  interval.pilot_first, interval.pilot_position, interval.pilot_ok)

            self.window_count[polarization] += count - leaving_count
            self.window_energy[polarization] += energy - leaving_energy
            self.window_phase[polarization] += phase - leaving_phase
            window_count = self.window_count[polarization]
            window_energy = self.window_energy[polarization]
            window_phase = self.window_phase[polarization]

            # Gate threshold
            enough = window_count >= minimum_count
            if enough and window_count > 0 and gate_enable:
                threshold = gate_threshold(window_count, window_energy, gate, floor)
            else:
                threshold = THRESHOLD_LIMIT
            self.thresholds[polarization][index % 2] = threshold

            # Demap scale and phase factor
            inverse, shift = reciprocal(window_energy)
            scale = noise_scale(window_count, window_energy)
            if enough:
                self.demap_scale[polarization] = scale
            if window_phase <= 0:
                self.phase[polarization] = 0
            elif enough:
                self.phase[polarization] = phase_factor(window_phase, window_energy, phase_weight)

            self.windows[polarization][index] = Window(
                interval=index, count=window_count, energy=window_energy, phase=window_phase,
                inverse=inverse, shift=shift, noise_scale=scale, threshold=threshold,
                demap_scale=self.demap_scale[polarization], phase_factor=self.phase[polarization])
            self.windows[polarization].pop(index - HISTORY, None)

            if index >= CENTER_OFFSET:
                memory.write_estimate(index - CENTER_OFFSET, self.demap_scale[polarization],
                                      self.phase[polarization], index % 64)

        self.closed_intervals += 1
        self.current = None
        self._advance_records()

    # Record broadcast

    def _early_deadline(self, record):
        # Input beat at which record 0, 1 or 2 is formed if its window is not done by then
        if record == 0:
            return DELAY_BEATS - 8 - EARLY_LEAD
        before = self.intervals.get(record - 1)
        if before is None:
            return None
        return before.start + DELAY_BEATS - EARLY_LEAD

    def _advance_records(self):
        # Records are formed in order. Record k of 3 or more is formed at the input beat that reads
        # out the last beat of interval k - 3, and records 0 to 2 once their window is done or at
        # their early deadline. A window closed by the beat in progress is not done yet.
        while True:
            record = self.next_record
            done = self.closed_intervals > record + CENTER_OFFSET
            if record < EARLY_RECORDS:
                deadline = self._early_deadline(record)
                due = done or (deadline is not None and self.beats_written >= deadline)
            else:
                due = self.read_past >= record - 3
            if not due:
                return
            self._form_record(record, late=not done)
            self.next_record += 1

    def _form_record(self, record, late):
        grid = self._grid()
        slip_enable = self.registers[0x004] & 1
        slip_weight = self.registers[0x010] & 63
        for polarization in (0, 1):
            memory = self.memories[polarization]
            own = memory.framing(record)
            following = memory.framing(record + 1)
            demap_scale, phase, _ = memory.estimate(record)

            if slip_enable:
                before = own["metrics"] if own["pilot_ok"] else [0] * 4
                after = following["metrics"] if following["pilot_ok"] else [0] * 4
                weights = state_weights(before, after, slip_weight)
                states = likeliest_states(weights, self.slip_states)
            else:
                states = [(0, 0)]

            self.records[polarization][record] = Record(
                interval=record, states=states, scales=ring_scales(demap_scale, phase, grid),
                length=own["length"], pilot_first=own["pilot_first"],
                pilot_position=own["pilot_position"], demap_scale=demap_scale,
                phase_factor=phase, late=late)
            self.records[polarization].pop(record - HISTORY, None)

        # One count for the interval, whose records of both polarizations are late together
        if late:
            self.late_count = saturating_increment(self.late_count, 16)

    # Read side

    def _start_readout(self, index):
        assert self.next_record > index + 1, "records are formed before the readout needs them"
        self.read_interval = index
        self.read_grid = self._grid()
        self.read_priors = self._priors()

    def _back_end(self, entry):
        data, index, position, pilot_beat = entry
        llrs = []
        for i, received in enumerate(unpack_symbols(data)):
            polarization, lane = divmod(i, 8)
            if lane == 0 and pilot_beat:
                llrs.append([0] * 6)
                continue
            record = self.records[polarization][index]
            llrs.append(demap_symbol(received, record.scales, self.read_priors, self.read_grid,
                                     record.states))
        return int(pilot_beat), pack_llrs(llrs)

    # One valid beat

    def beat(self, data, pilot):
        write_address = self.beats_written % BUFFER_WORDS
        entry = None
        if self.beats_written >= DELAY_BEATS:
            entry = self.buffer[(self.beats_written - DELAY_BEATS) % BUFFER_WORDS]
            if entry[2] == 0:
                self._start_readout(entry[1])
            if entry[2] == self.intervals[entry[1]].length - 1:
                self.read_past = entry[1]
        self._advance_records()

        if self.current is None:
            self._open_interval()
        interval = self.current
        pilot_beat = self._frame(pilot)
        symbols = unpack_symbols(data)
        if pilot_beat and interval.pilot_first and interval.length == 0:
            self._pilot_unit(symbols)
        self._front_end(symbols, pilot_beat)
        self.buffer[write_address] = (data, interval.index, interval.length, pilot_beat)
        interval.length += 1
        if self.position_count == 7:
            self._close_interval()
        else:
            self.position_count += 1
        self.beats_written += 1

        if entry is None:
            return None
        return self._back_end(entry)
