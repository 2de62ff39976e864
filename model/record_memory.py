# Record SRAM of one polarization, two 64-bit words per interval

from model.arithmetic import signed

SLOTS = 32
NO_POSITION = 15


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


class RecordMemory:

    def __init__(self):
        self.words = [0] * (2 * SLOTS)

    # Word 0 and the phase sum, written at the close of interval j

    def write_interval(self, interval, count, energy, phase, metrics, length, pilot_first,
                       pilot_position, pilot_ok):
        assert 0 <= energy < 1 << 22
        assert 0 <= count < 1 << 7
        word = energy | (count << 22)
        for state, metric in enumerate(metrics):
            word |= metric << (29 + 5 * state)
        word |= length << 49
        word |= int(pilot_first) << 53
        word |= pilot_position << 54
        word |= int(pilot_ok) << 58
        slot = interval % SLOTS
        self.words[2 * slot] = word

        assert -(1 << 29) <= phase < 1 << 29
        upper = self.words[2 * slot + 1] & ~((1 << 30) - 1)
        self.words[2 * slot + 1] = upper | (phase & ((1 << 30) - 1))

    def write_estimate(self, record, demap_scale, phase, tag):
        slot = record % SLOTS
        lower = self.words[2 * slot + 1] & ((1 << 30) - 1)
        self.words[2 * slot + 1] = lower | (demap_scale << 30) | (phase << 46) | (tag << 58)

    # Field reads

    def leaving(self, interval):
        slot = interval % SLOTS
        word0 = self.words[2 * slot]
        word1 = self.words[2 * slot + 1]
        return field(word0, 22, 7), field(word0, 0, 22), signed(word1, 30)

    def framing(self, interval):
        word0 = self.words[2 * (interval % SLOTS)]
        return {
            "metrics": [field(word0, 29 + 5 * state, 5) for state in range(4)],
            "length": field(word0, 49, 4),
            "pilot_first": bool(field(word0, 53, 1)),
            "pilot_position": field(word0, 54, 4),
            "pilot_ok": bool(field(word0, 58, 1)),
        }

    def estimate(self, record):
        word1 = self.words[2 * (record % SLOTS) + 1]
        return field(word1, 30, 16), field(word1, 46, 12), field(word1, 58, 6)
