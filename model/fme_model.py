# ----------------------------------------------------------------------------
# fme_model.py    Bit-exact reference model of the fme block
# ----------------------------------------------------------------------------

from collections import namedtuple

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

WINDOW_WIDTH = 96
WINDOW_HEIGHT = 56
MACROBLOCK_X = 40
MACROBLOCK_Y = 20
RANGE_X = 37
RANGE_Y = 17

P16, H0, H1, V0, V1, Q0, Q1, Q2, Q3 = range(9)
PARTITION_NAMES = ("P16", "H0", "H1", "V0", "V1", "Q0", "Q1", "Q2", "Q3")

# x, y, width, height within the macroblock
GEOMETRY = {
    P16: (0, 0, 16, 16),
    H0:  (0, 0, 16, 8),
    H1:  (0, 8, 16, 8),
    V0:  (0, 0, 8, 16),
    V1:  (8, 0, 8, 16),
    Q0:  (0, 0, 8, 8),
    Q1:  (8, 0, 8, 8),
    Q2:  (0, 8, 8, 8),
    Q3:  (8, 8, 8, 8),
}

MODE_16X16, MODE_16X8, MODE_8X16, MODE_8X8 = range(4)
MODE_PARTITIONS = {
    MODE_16X16: (P16,),
    MODE_16X8:  (H0, H1),
    MODE_8X16:  (V0, V1),
    MODE_8X8:   (Q0, Q1, Q2, Q3),
}
MODE_OF = {part: mode for mode, parts in MODE_PARTITIONS.items() for part in parts}

SEARCH_ORDER = (Q0, H0, Q1, V0, Q2, H1, Q3, V1, P16)

# partition covering each quadrant (top-left, top-right, bottom-left, bottom-right)
QUADRANT_PARTITIONS = {
    MODE_16X16: (P16, P16, P16, P16),
    MODE_16X8:  (H0, H0, H1, H1),
    MODE_8X16:  (V0, V1, V0, V1),
    MODE_8X8:   (Q0, Q1, Q2, Q3),
}

DISABLED_COST = 0x1FFFF
RESIDUE_LIMIT = 31
SEQUENCE_MODULUS = 256

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

RING_BITS = 420
LAMBDA_ENTRIES = 52
RESET_MASK = 0b1111

# round(sqrt(0.85 * 2 ** ((qp - 12) / 3))) for QP 0 to 51
RESET_LAMBDA = (
    0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4,
    5, 5, 6, 7, 7, 8, 9, 10, 12, 13, 15, 17, 19, 21, 23, 26, 30, 33, 37, 42,
    47, 53, 59, 66, 74, 83,
)

Config = namedtuple("Config", "mask lambdas")
RESET_CONFIG = Config(RESET_MASK, RESET_LAMBDA)


def pack_ring(config):
    ring = config.mask & 0xF
    for qp, value in enumerate(config.lambdas):
        assert 0 <= value <= 255
        ring |= value << (8 * qp + 4)
    return ring


def unpack_ring(ring):
    mask = ring & 0xF
    lambdas = tuple((ring >> (8 * qp + 4)) & 0xFF for qp in range(LAMBDA_ENTRIES))
    return Config(mask, lambdas)


def applied_mask(mask):
    # An empty mask is taken as 16x16 alone, so every macroblock gets a result
    return mask if mask & 0xF else 0b0001


def lambda_for(config, qp):
    return config.lambdas[min(qp, 51)]

# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value & ((1 << bits) - 1)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)

# ----------------------------------------------------------------------------
# Sample interpolation
# ----------------------------------------------------------------------------

def pixel(window, x, y):
    assert 0 <= x < WINDOW_WIDTH and 0 <= y < WINDOW_HEIGHT, ("read outside window", x, y)
    return window[y][x]


def clip1(value):
    return max(0, min(255, value))


def six_tap(e, f, g, h, i, j):
    return e - 5 * f + 20 * g + 20 * h - 5 * i + j


def average(first, second):
    return (first + second + 1) >> 1


def horizontal_raw(window, x, y):
    # b1 between full samples (x, y) and (x + 1, y)
    return six_tap(*(pixel(window, x + dx, y) for dx in range(-2, 4)))


def vertical_raw(window, x, y):
    # h1 between full samples (x, y) and (x, y + 1)
    return six_tap(*(pixel(window, x, y + dy) for dy in range(-2, 4)))


def centre_raw(window, x, y):
    # j1 from the unrounded vertical intermediates of the six columns around it
    return six_tap(*(vertical_raw(window, x + dx, y) for dx in range(-2, 4)))


def half_horizontal(window, x, y):
    return clip1((horizontal_raw(window, x, y) + 16) >> 5)


def half_vertical(window, x, y):
    return clip1((vertical_raw(window, x, y) + 16) >> 5)


def centre(window, x, y):
    return clip1((centre_raw(window, x, y) + 512) >> 10)


def luma_sample(window, x, y, x_frac, y_frac):
    """Luma sample at full-sample position (x, y) plus (x_frac, y_frac) quarters."""
    g = pixel(window, x, y)
    if x_frac == 0 and y_frac == 0:
        return g

    # a, b, c
    if y_frac == 0:
        b = half_horizontal(window, x, y)
        if x_frac == 2:
            return b
        return average(g if x_frac == 1 else pixel(window, x + 1, y), b)

    # d, h, n
    if x_frac == 0:
        h = half_vertical(window, x, y)
        if y_frac == 2:
            return h
        return average(g if y_frac == 1 else pixel(window, x, y + 1), h)

    # j, f, q, i, k
    if x_frac == 2 or y_frac == 2:
        j = centre(window, x, y)
        if x_frac == 2 and y_frac == 2:
            return j
        if x_frac == 2:
            return average(half_horizontal(window, x, y + (y_frac == 3)), j)
        return average(half_vertical(window, x + (x_frac == 3), y), j)

    # e, g, p, r
    horizontal = half_horizontal(window, x, y + (y_frac == 3))
    vertical = half_vertical(window, x + (x_frac == 3), y)
    return average(horizontal, vertical)


def reference_block(window, partition, vector, offset):
    """Interpolated block of a partition at integer vector plus quarter offset."""
    px, py, width, height = GEOMETRY[partition]
    x0 = MACROBLOCK_X + px + vector[0] + (offset[0] >> 2)
    y0 = MACROBLOCK_Y + py + vector[1] + (offset[1] >> 2)
    x_frac = offset[0] & 3
    y_frac = offset[1] & 3
    return [[luma_sample(window, x0 + x, y0 + y, x_frac, y_frac) for x in range(width)]
            for y in range(height)]


def current_block(current, partition):
    px, py, width, height = GEOMETRY[partition]
    return [row[px:px + width] for row in current[py:py + height]]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def candidate_offsets(pred_frac):
    fx, fy = pred_frac
    return (
        (fx, fy), (fx, fy - 1), (fx, fy + 1), (fx - 1, fy), (fx + 1, fy),
        (0, 0), (-1, -1), (1, -1), (-1, 1), (1, 1),
    )


def fraction(vector):
    # two's complement & 3 is the non-negative remainder
    return (vector[0] & 3, vector[1] & 3)


def refined_vector(vector, offset):
    return (4 * vector[0] + offset[0], 4 * vector[1] + offset[1])

# ----------------------------------------------------------------------------
# Distortion
# ----------------------------------------------------------------------------

def saturate(residue):
    return max(-RESIDUE_LIMIT, min(RESIDUE_LIMIT, residue))


def residue_block(current, reference):
    return [[saturate(c - r) for c, r in zip(current_row, reference_row)]
            for current_row, reference_row in zip(current, reference)]


HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))


def hadamard_4x4(block):
    rows = [[sum(HADAMARD[i][k] * block[k][j] for k in range(4)) for j in range(4)]
            for i in range(4)]
    return [[sum(rows[i][k] * HADAMARD[k][j] for k in range(4)) for j in range(4)]
            for i in range(4)]


def satd_4x4(block):
    return sum(abs(value) for row in hadamard_4x4(block) for value in row)


def partition_satd(residues):
    height = len(residues)
    width = len(residues[0])
    total = 0
    for y in range(0, height, 4):
        for x in range(0, width, 4):
            total += satd_4x4([row[x:x + 4] for row in residues[y:y + 4]])
    assert total < 1 << 16
    return total

# ----------------------------------------------------------------------------
# Rate
# ----------------------------------------------------------------------------

def se_length(value):
    code_num = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code_num + 1).bit_length() - 1) + 1


def rate(lambda_value, refined, pred_mv):
    bits = se_length(refined[0] - pred_mv[0]) + se_length(refined[1] - pred_mv[1])
    result = lambda_value * bits
    assert result < 1 << 14
    return result


def lowest_cost(costs):
    """Index of the lowest cost, the lowest index on ties."""
    best = 0
    for index, cost in enumerate(costs):
        if cost < costs[best]:
            best = index
    return best

# ----------------------------------------------------------------------------
# Vector prediction
# ----------------------------------------------------------------------------

# neighbours A, B, C, D and the directional one; a name is a macroblock
# neighbour with its descriptor flag, a number is a partition of this macroblock
NEIGHBOURS = {
    P16: ("A0", "B0", "C",  "D",  None),
    H0:  ("A0", "B0", "C",  "D",  "B"),
    H1:  ("A1", H0,   None, "A0", "A"),
    V0:  ("A0", "B0", "B1", "D",  "A"),
    V1:  (V0,   "B1", "C",  "B0", "C"),
    Q0:  ("A0", "B0", "B1", "D",  None),
    Q1:  (Q0,   "B1", "C",  "B0", None),
    Q2:  ("A1", Q0,   Q1,   "A0", None),
    Q3:  (Q2,   Q1,   None, Q0,   None),
}

FLAG_OF = {"A0": "A", "A1": "A", "B0": "B", "B1": "B", "C": "C", "D": "D"}

Neighbour = namedtuple("Neighbour", "vector available")
UNAVAILABLE = Neighbour((0, 0), False)


def macroblock_neighbours(descriptor, left):
    """Macroblock neighbours; an unavailable one reads as (0, 0)."""
    # The flags mean present and inter, so an intra C is replaced by D here. The
    # standard would keep it as a zero vector that matches no reference.
    vectors = {
        "A0": left[0], "A1": left[1],
        "B0": descriptor.b0, "B1": descriptor.b1,
        "C": descriptor.c, "D": descriptor.d,
    }
    neighbours = {}
    for name, vector in vectors.items():
        available = descriptor.available[FLAG_OF[name]]
        neighbours[name] = Neighbour(vector, True) if available else UNAVAILABLE
    return neighbours


def neighbour(source, neighbours, refined):
    if source is None:
        return UNAVAILABLE
    if isinstance(source, str):
        return neighbours[source]
    return Neighbour(refined[source], True)


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict_vector(partition, neighbours, refined):
    """Predicted vector and the rule that gave it."""
    sources = NEIGHBOURS[partition]
    a, b, c, d = (neighbour(source, neighbours, refined) for source in sources[:4])
    directional = sources[4]

    if not c.available:
        c = d

    chosen = {"A": a, "B": b, "C": c}
    if directional and chosen[directional].available:
        return chosen[directional].vector, "directional"

    available = [n for n in (a, b, c) if n.available]
    if len(available) == 1:
        return available[0].vector, "single"

    vector = (median(a.vector[0], b.vector[0], c.vector[0]),
              median(a.vector[1], b.vector[1], c.vector[1]))
    return vector, "median"

# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

Descriptor = namedtuple("Descriptor", "qp available b0 b1 c d vectors reserved")


def pack_integer_vector(vector):
    return to_field(vector[0], 8) | to_field(vector[1], 8) << 8


def unpack_integer_vector(word):
    return (to_signed(word, 8), to_signed(word >> 8, 8))


def pack_neighbour_vector(vector):
    return to_field(vector[0], 12) | to_field(vector[1], 12) << 12


def unpack_neighbour_vector(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12))


def pack_descriptor(descriptor):
    flags = descriptor.available
    beat0 = (descriptor.qp & 0x3F
             | flags["A"] << 8 | flags["B"] << 9 | flags["C"] << 10 | flags["D"] << 11
             | pack_neighbour_vector(descriptor.b0) << 16
             | pack_neighbour_vector(descriptor.b1) << 40)
    # reserved bits [7:6] and [15:12] of beat 0
    beat0 |= (descriptor.reserved & 0x3) << 6 | (descriptor.reserved >> 2 & 0xF) << 12
    vectors = [pack_integer_vector(v) for v in descriptor.vectors]
    beat1 = (pack_neighbour_vector(descriptor.c)
             | pack_neighbour_vector(descriptor.d) << 24
             | vectors[P16] << 48)
    beat2 = vectors[H0] | vectors[H1] << 16 | vectors[V0] << 32 | vectors[V1] << 48
    beat3 = vectors[Q0] | vectors[Q1] << 16 | vectors[Q2] << 32 | vectors[Q3] << 48
    return [beat0, beat1, beat2, beat3]


def unpack_descriptor(beats):
    beat0, beat1, beat2, beat3 = beats
    available = {name: field(beat0, 8 + i, 1) for i, name in enumerate("ABCD")}
    vectors = [None] * 9
    vectors[P16] = unpack_integer_vector(field(beat1, 48, 16))
    for i, part in enumerate((H0, H1, V0, V1)):
        vectors[part] = unpack_integer_vector(field(beat2, 16 * i, 16))
    for i, part in enumerate((Q0, Q1, Q2, Q3)):
        vectors[part] = unpack_integer_vector(field(beat3, 16 * i, 16))
    return Descriptor(
        qp=field(beat0, 0, 6),
        available=available,
        b0=unpack_neighbour_vector(field(beat0, 16, 24)),
        b1=unpack_neighbour_vector(field(beat0, 40, 24)),
        c=unpack_neighbour_vector(field(beat1, 0, 24)),
        d=unpack_neighbour_vector(field(beat1, 24, 24)),
        vectors=tuple(vectors),
        reserved=field(beat0, 6, 2) | field(beat0, 12, 4) << 2,
    )


def clamp_vector(vector):
    x = max(-RANGE_X, min(RANGE_X, vector[0]))
    y = max(-RANGE_Y, min(RANGE_Y, vector[1]))
    return (x, y), (x, y) != tuple(vector)


def clamp_vectors(vectors):
    """Clamped integer vectors and the clamped flag over all nine partitions."""
    # partitions of disabled modes count too, as the descriptor is checked whole
    clamped = [clamp_vector(v) for v in vectors]
    return tuple(v for v, _ in clamped), any(flag for _, flag in clamped)

# ----------------------------------------------------------------------------
# Window and current streams
# ----------------------------------------------------------------------------

def pack_pixels(pixels):
    word = 0
    for i, value in enumerate(pixels):
        assert 0 <= value <= 255
        word |= value << (8 * i)
    return word


def unpack_pixels(word, count):
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


def window_beats(window):
    return [pack_pixels(window[k // 6][16 * (k % 6):16 * (k % 6) + 16]) for k in range(336)]


def unpack_window(beats):
    assert len(beats) == 336
    return [sum((unpack_pixels(beats[6 * row + j], 16) for j in range(6)), [])
            for row in range(WINDOW_HEIGHT)]


def current_beats(current):
    return [pack_pixels(current[b // 4][4 * (b % 4):4 * (b % 4) + 4]) for b in range(64)]


def unpack_current(beats):
    assert len(beats) == 64
    return [sum((unpack_pixels(beats[4 * row + j], 4) for j in range(4)), [])
            for row in range(16)]

# ----------------------------------------------------------------------------
# Partition search
# ----------------------------------------------------------------------------

Search = namedtuple(
    "Search",
    "partition vector pred_mv rule pred_frac offsets satds rates costs index "
    "offset refined saturated")


def search_partition(window, current, partition, vector, pred_mv, rule, lambda_value):
    pred_frac = fraction(pred_mv)
    offsets = candidate_offsets(pred_frac)
    target = current_block(current, partition)
    satds, rates, saturated = [], [], []
    for offset in offsets:
        reference = reference_block(window, partition, vector, offset)
        raw = [[c - r for c, r in zip(cr, rr)] for cr, rr in zip(target, reference)]
        saturated.append(sum(abs(value) > RESIDUE_LIMIT for row in raw for value in row))
        satds.append(partition_satd(residue_block(target, reference)))
        rates.append(rate(lambda_value, refined_vector(vector, offset), pred_mv))
    costs = [s + r for s, r in zip(satds, rates)]
    assert max(costs) < 1 << 16
    index = lowest_cost(costs)
    return Search(partition, vector, pred_mv, rule, pred_frac, offsets, satds, rates,
                  costs, index, offsets[index], refined_vector(vector, offsets[index]),
                  saturated)

# ----------------------------------------------------------------------------
# Mode decision
# ----------------------------------------------------------------------------

def mode_costs(searches, mask):
    costs = []
    for mode in range(4):
        if mask >> mode & 1:
            costs.append(sum(searches[part].costs[searches[part].index]
                             for part in MODE_PARTITIONS[mode]))
        else:
            costs.append(DISABLED_COST)
    assert all(cost < DISABLED_COST for mode, cost in enumerate(costs) if mask >> mode & 1)
    return costs


def decide_mode(costs, mask):
    """Lowest cost among enabled modes, the lowest mode on ties."""
    enabled = [mode for mode in range(4) if mask >> mode & 1]
    return min(enabled, key=lambda mode: (costs[mode], mode))


def quadrant_vectors(mode, searches):
    return tuple(searches[part].refined for part in QUADRANT_PARTITIONS[mode])

# ----------------------------------------------------------------------------
# Result and prediction streams
# ----------------------------------------------------------------------------

Result = namedtuple("Result", "mode clamped mask costs quadrants sequence")


def pack_result_vector(vector):
    return to_field(vector[0], 10) | to_field(vector[1], 10) << 10


def unpack_result_vector(word):
    return (to_signed(word, 10), to_signed(word >> 10, 10))


def pack_result(result):
    costs = result.costs
    for cost in costs:
        assert 0 <= cost <= DISABLED_COST
    assert 0 <= result.sequence < SEQUENCE_MODULUS
    quads = [pack_result_vector(v) for v in result.quadrants]
    beat0 = (result.mode | int(result.clamped) << 2 | result.mask << 4
             | costs[0] << 8 | costs[1] << 25 | costs[2] << 42)
    beat1 = costs[3] | quads[0] << 20 | quads[1] << 40
    beat2 = quads[2] | quads[3] << 20 | result.sequence << 40
    return [beat0, beat1, beat2]


def unpack_result(beats):
    beat0, beat1, beat2 = beats
    return Result(
        mode=field(beat0, 0, 2),
        clamped=bool(field(beat0, 2, 1)),
        mask=field(beat0, 4, 4),
        costs=[field(beat0, 8, 17), field(beat0, 25, 17), field(beat0, 42, 17),
               field(beat1, 0, 17)],
        quadrants=(unpack_result_vector(field(beat1, 20, 20)),
                   unpack_result_vector(field(beat1, 40, 20)),
                   unpack_result_vector(field(beat2, 0, 20)),
                   unpack_result_vector(field(beat2, 20, 20))),
        sequence=field(beat2, 40, 8),
    )


def prediction_beats(window, mode, vectors, searches):
    """Winner's prediction in MC order: partitions, strips of four, rows."""
    beats = []
    for part in MODE_PARTITIONS[mode]:
        block = reference_block(window, part, vectors[part], searches[part].offset)
        width = len(block[0])
        for strip in range(0, width, 4):
            for row in block:
                beats.append(pack_pixels(row[strip:strip + 4]))
    assert len(beats) == 64
    return beats

# ----------------------------------------------------------------------------
# Macroblock
# ----------------------------------------------------------------------------

Macroblock = namedtuple("Macroblock", "result result_beats prediction searches left")


def search_order(mask):
    return [part for part in SEARCH_ORDER if mask >> MODE_OF[part] & 1]


def run_macroblock(window_words, current_words, descriptor_words, config, left, sequence):
    """One macroblock from its input beats; left is (A0, A1) of the previous result,
    and sequence the result's number since the last core reset."""
    window = unpack_window(window_words)
    current = unpack_current(current_words)
    descriptor = unpack_descriptor(descriptor_words)

    mask = applied_mask(config.mask)
    lambda_value = lambda_for(config, descriptor.qp)
    vectors, clamped = clamp_vectors(descriptor.vectors)
    neighbours = macroblock_neighbours(descriptor, left)

    # search
    searches = {}
    refined = {}
    for part in search_order(mask):
        pred_mv, rule = predict_vector(part, neighbours, refined)
        searches[part] = search_partition(window, current, part, vectors[part], pred_mv,
                                          rule, lambda_value)
        refined[part] = searches[part].refined

    # decision and compensation
    costs = mode_costs(searches, mask)
    mode = decide_mode(costs, mask)
    quadrants = quadrant_vectors(mode, searches)
    result = Result(mode, clamped, mask, costs, quadrants, sequence)
    prediction = prediction_beats(window, mode, vectors, searches)

    # A0 and A1 of the next macroblock are quadrants 1 and 3 of this one
    return Macroblock(result, pack_result(result), prediction, searches,
                      (quadrants[1], quadrants[3]))

# ----------------------------------------------------------------------------
# Test run
# ----------------------------------------------------------------------------

NO_CONFIG = 0xFF
CORE_RESET = 1 << 8
RING_RESET = 1 << 9
UPDATE_IN_RESET = 1 << 10
SEARCH_RESET = 1 << 11

MacroblockInput = namedtuple("MacroblockInput", "window current descriptor")


def config_in_force(meta_word, configs):
    index = meta_word & 0xFF
    return RESET_CONFIG if index == NO_CONFIG else unpack_ring(configs[index])


def run_case(meta_words, configs, inputs):
    """Expected results of one run: a meta word and its inputs per macroblock."""
    left = ((0, 0), (0, 0))
    sequence = 0
    outputs = []
    for word, macroblock in zip(meta_words, inputs):
        # After a core reset A0 and A1 are (0, 0) but still count as available
        # when the descriptor says so, and the sequence number starts again at
        # 0. A reset in the middle of the search discards that attempt before
        # its result leaves, and the macroblock is sent again. Ring resets and
        # the update ignored during a core reset leave the core as it was.
        if word & (CORE_RESET | SEARCH_RESET):
            left = ((0, 0), (0, 0))
            sequence = 0
        config = config_in_force(word, configs)
        output = run_macroblock(macroblock.window, macroblock.current,
                                macroblock.descriptor, config, left, sequence)
        left = output.left
        sequence = (sequence + 1) % SEQUENCE_MODULUS
        outputs.append(output)
    return outputs
