# Bit-exact arithmetic of the demapper, shared by the model and its tests

LEVELS = tuple(2 * m - 7 for m in range(8))
RING_ENERGIES = (2, 10, 18, 26, 34, 50, 58, 74, 98)
RING_INDEX = {energy: index for index, energy in enumerate(RING_ENERGIES)}
SEEDS = tuple((1 << 31) // (32768 + 512 * i + 256) for i in range(64))

METRIC_LIMIT = 15
WINDOW_STEPS = (-2, -1, 0, 1, 2)
THRESHOLD_LIMIT = 65535
RING_A_LIMIT = 131071
RING_B_LIMIT = 4095


def gray(index):
    return index ^ (index >> 1)


# Levels whose label bit k (0 = most significant) equals v
LABEL_SETS = tuple(
    tuple(tuple(m for m in range(8) if (gray(m) >> (2 - k)) & 1 == v) for v in (0, 1))
    for k in range(3)
)


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def grid_step(register):
    return (register & 31) or 1


# Slicer and ring

def slice_index(value, grid):
    return clamp(value // (2 * grid) + 4, 0, 7)


def ring_index(level_i, level_q):
    return RING_INDEX[level_i * level_i + level_q * level_q]


# Front end

def front_end_terms(y_i, y_q, grid):
    level_i = LEVELS[slice_index(y_i, grid)]
    level_q = LEVELS[slice_index(y_q, grid)]
    error_i = y_i - level_i * grid
    error_q = y_q - level_q * grid
    energy = error_i * error_i + error_q * error_q
    cross = error_q * level_i - error_i * level_q
    ring_energy = level_i * level_i + level_q * level_q
    phase = cross * cross - ((ring_energy * energy) >> 1)
    return energy, phase


def gate_passes(energy, threshold):
    return energy <= threshold


# Estimator

def normalize(value):
    shift = value.bit_length() - 1
    if shift <= 15:
        return value << (15 - shift), shift
    return value >> (shift - 15), shift


def mantissa_reciprocal(mantissa):
    seed = SEEDS[(mantissa >> 9) & 63]
    product = mantissa * seed
    correction = ((1 << 32) - product) >> 16
    return min(65535, (seed * correction) >> 15)


def reciprocal(value):
    if value == 0:
        return 65535, 0
    mantissa, shift = normalize(value)
    return mantissa_reciprocal(mantissa), shift


def noise_scale(window_count, window_energy):
    if window_energy == 0:
        return 65535
    inverse, shift = reciprocal(window_energy)
    return min(65535, (window_count * inverse) >> shift)


def gate_threshold(window_count, window_energy, gate, floor):
    # Wn >= 1 here. The product has at most 35 bits, so the final shift is at least 1.
    product = window_energy * gate
    if product == 0:
        return floor
    count_mantissa, count_shift = normalize(window_count)
    inverse = mantissa_reciprocal(count_mantissa)
    product_mantissa, product_shift = normalize(product)
    shift = 35 + count_shift - product_shift
    threshold = min(THRESHOLD_LIMIT, (product_mantissa * inverse) >> shift)
    return max(floor, threshold)


def phase_factor(window_phase, window_energy, phase_weight):
    inverse, shift = reciprocal(window_energy)
    phase_energy = min(65535, window_phase >> shift)
    ratio = min(65535, (phase_energy * inverse) >> 12)
    return min(4095, (ratio * phase_weight) >> 10)


# Pilot metrics and slip states

def rotate(point, state):
    x_i, x_q = point
    return ((x_i, x_q), (-x_q, x_i), (-x_i, -x_q), (x_q, -x_i))[state]


def pilot_metrics(received, pilot, shift):
    metrics = []
    for state in range(4):
        reference_i, reference_q = rotate(pilot, state)
        distance = (received[0] - reference_i) ** 2 + (received[1] - reference_q) ** 2
        metrics.append(min(31, distance >> shift))
    return metrics


def state_weights(before, after, slip_weight):
    least_before = min(before)
    least_after = min(after)
    weights = []
    for state in range(4):
        stay = before[state] + after[state]
        slip_after = before[state] + slip_weight + least_after
        slip_before = least_before + slip_weight + after[state]
        weights.append(min(stay, slip_after, slip_before))
    least = min(weights)
    return [min(63, weight - least) for weight in weights]


def likeliest_states(weights, count):
    order = sorted(range(4), key=lambda state: (weights[state], state))
    return [(state, weights[state]) for state in order[:count]]


# Ring scales

def ring_scales(demap_scale, phase, grid):
    scales = []
    for energy in RING_ENERGIES:
        index = min(63, (energy * phase) >> 5)
        factor = 4096 // (17 + 2 * index)
        ring_scale = (demap_scale * factor) >> 8
        amplitude_a = min(RING_A_LIMIT, (ring_scale * grid * grid) >> 9)
        amplitude_b = min(RING_B_LIMIT, (ring_scale * grid) >> 9)
        scales.append((amplitude_a, amplitude_b))
    return scales


# Demap

def window_metrics(value, amplitude_a, amplitude_b, priors, grid):
    # (level index, metric above the least) for the levels within two steps of the sliced one
    sliced = slice_index(value, grid)
    level = LEVELS[sliced]
    projection = amplitude_b * (value - level * grid)
    metrics = []
    for step in WINDOW_STEPS:
        if 0 <= sliced + step <= 7:
            distance = 4 * step * step * amplitude_a - 4 * step * projection
            prior = priors[abs(level + 2 * step) >> 1]
            metrics.append((sliced + step, (distance >> 6) + prior))
    least = min(metric for _, metric in metrics)
    return [(index, min(METRIC_LIMIT, metric - least)) for index, metric in metrics]


def label_minima(metrics):
    # [label bit][bit value], 15 where no level of the window has that value
    minima = [[METRIC_LIMIT, METRIC_LIMIT] for _ in range(3)]
    for index, metric in metrics:
        label = gray(index)
        for k in range(3):
            value = (label >> (2 - k)) & 1
            minima[k][value] = min(minima[k][value], metric)
    return minima


def mirror_minima(minima):
    return [minima[0][::-1], minima[1], minima[2]]


# De-rotated dimensions of each state: (source table, mirrored) for I and for Q
STATE_VIEWS = (
    ((0, False), (1, False)),
    ((1, False), (0, True)),
    ((0, True), (1, True)),
    ((1, True), (0, False)),
)


def demap_symbol(received, scales, priors, grid, states):
    level_i = LEVELS[slice_index(received[0], grid)]
    level_q = LEVELS[slice_index(received[1], grid)]
    amplitude_a, amplitude_b = scales[ring_index(level_i, level_q)]

    views = {}
    for source, value in enumerate(received):
        minima = label_minima(window_metrics(value, amplitude_a, amplitude_b, priors, grid))
        views[(source, False)] = minima
        views[(source, True)] = mirror_minima(minima)

    # The first state has weight 0 and each window a level at 0, so one of the two sums of a
    # bit is 0. Saturating both at 15 is then the same as clamping the LLR to ±15.
    best = [[METRIC_LIMIT, METRIC_LIMIT] for _ in range(6)]
    for state, weight in states:
        for dimension in (0, 1):
            own_minima = views[STATE_VIEWS[state][dimension]]
            for k in range(3):
                slot = best[3 * dimension + k]
                for value in (0, 1):
                    slot[value] = min(slot[value], own_minima[k][value] + weight)

    return [ones - zeros for zeros, ones in best]


# Symbol and record packing

def unpack_symbols(data):
    symbols = []
    for i in range(16):
        field = (data >> (16 * i)) & 0xFFFF
        symbols.append((signed(field, 8), signed(field >> 8, 8)))
    return symbols


def pack_llrs(llrs_per_symbol):
    word = 0
    for i, llrs in enumerate(llrs_per_symbol):
        for k, llr in enumerate(llrs):
            word |= (llr & 31) << (30 * i + 5 * k)
    return word


def unpack_llrs(word):
    return [[signed(word >> (30 * i + 5 * k), 5) for k in range(6)] for i in range(16)]


def broadcast_words(record):
    words = []
    for pair in range(5):
        word = 0
        for half in range(2):
            ring = 2 * pair + half
            if ring < 9:
                amplitude_a, amplitude_b = record.scales[ring]
                word |= ((amplitude_a << 12) | amplitude_b) << (29 * half)
        words.append(word)
    word = 0
    for i, (state, weight) in enumerate(record.states):
        word |= ((weight << 2) | state) << (8 * i)
    word |= len(record.states) << 32
    word |= record.length << 35
    word |= int(record.pilot_first) << 39
    word |= record.pilot_position << 40
    words.append(word)
    return words
