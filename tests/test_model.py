# ----------------------------------------------------------------------------
# test_model.py    Hand-worked checks of the fme reference model
# ----------------------------------------------------------------------------

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fme_model as model  # noqa: E402
from fme_model import H0, H1, P16, Q0, Q1, Q2, Q3, V0, V1  # noqa: E402

# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

# Separable 6 x 6 patch a[x] * b[y] around full sample (10, 10), zero elsewhere.
# Row taps of a give 185 and column taps of b give 196, so every raw filter
# value below can be worked by hand.
PATCH_COLUMNS = (2, 3, 5, 7, 11, 13)
PATCH_ROWS = (1, 2, 4, 8, 9, 10)


def patch_window():
    window = [[0] * model.WINDOW_WIDTH for _ in range(model.WINDOW_HEIGHT)]
    for j, row_factor in enumerate(PATCH_ROWS):
        for i, column_factor in enumerate(PATCH_COLUMNS):
            window[8 + j][8 + i] = column_factor * row_factor
    return window


def test_six_tap_linear_ramp():
    assert model.six_tap(10, 20, 30, 40, 50, 60) == 1120
    window = [[10 * (x % 20) for x in range(96)] for _ in range(56)]
    assert model.half_horizontal(window, 3, 5) == 35


def test_six_tap_clipping():
    window = [[0] * 96 for _ in range(56)]
    window[5][3:9] = [0, 0, 255, 255, 0, 0]
    assert model.horizontal_raw(window, 5, 5) == 10200
    assert model.half_horizontal(window, 5, 5) == 255
    window[5][3:9] = [255, 255, 0, 0, 255, 255]
    assert model.horizontal_raw(window, 5, 5) == -2040
    assert model.half_horizontal(window, 5, 5) == 0


def test_half_samples_of_patch():
    window = patch_window()
    assert model.horizontal_raw(window, 10, 10) == 185 * 4
    assert model.half_horizontal(window, 10, 10) == 23
    assert model.vertical_raw(window, 10, 10) == 5 * 196
    assert model.half_vertical(window, 10, 10) == 31


def test_centre_from_unrounded_intermediates():
    window = patch_window()
    assert model.centre_raw(window, 10, 10) == 185 * 196
    assert model.centre(window, 10, 10) == 35

    # filtering the rounded h samples instead would give 36
    rounded = [model.half_vertical(window, x, 10) for x in range(8, 14)]
    assert rounded == [12, 18, 31, 43, 67, 80]
    assert model.clip1((model.six_tap(*rounded) + 16) >> 5) == 36


def test_all_sixteen_positions():
    # G 20, H 28, M 40, b 23, s 46, h 31, m 43, j 35
    expected = {
        (0, 0): 20, (1, 0): 22, (2, 0): 23, (3, 0): 26,
        (0, 1): 26, (1, 1): 27, (2, 1): 29, (3, 1): 33,
        (0, 2): 31, (1, 2): 33, (2, 2): 35, (3, 2): 39,
        (0, 3): 36, (1, 3): 39, (2, 3): 41, (3, 3): 45,
    }
    window = patch_window()
    for (x_frac, y_frac), value in expected.items():
        assert model.luma_sample(window, 10, 10, x_frac, y_frac) == value, (x_frac, y_frac)


def test_negative_offset_reads_left_full_sample():
    window = patch_window()
    # offset -1 is three quarters right of the full sample to the left
    block = model.reference_block(window, Q0, (10 - 40 + 1, 10 - 20), (-1, 0))
    assert block[0][0] == model.luma_sample(window, 10, 10, 3, 0) == 26

# ----------------------------------------------------------------------------
# Distortion and rate
# ----------------------------------------------------------------------------

def test_saturation():
    assert [model.saturate(v) for v in (-255, -32, -31, 0, 31, 32, 255)] == \
        [-31, -31, -31, 0, 31, 31, 31]


def test_hadamard_of_known_block():
    block = [[1, 2, 3, 4], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
    assert model.hadamard_4x4(block) == [[10, -4, 0, -2]] * 4
    assert model.satd_4x4(block) == 64
    assert model.satd_4x4([[1] * 4] * 4) == 16
    assert model.satd_4x4([[31, -31, 31, -31]] * 4) == 496


def test_se_lengths():
    lengths = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 7: 7, -7: 7, 8: 9}
    for value, length in lengths.items():
        assert model.se_length(value) == length, value


def test_rate():
    # mvd (2, -1) codes in 5 + 3 bits
    assert model.rate(10, (6, 3), (4, 4)) == 80
    assert model.rate(0, (100, 100), (-2048, 2047)) == 0


def test_lowest_index_on_ties():
    assert model.lowest_cost([5, 3, 3, 7, 3, 9, 9, 9, 9, 9]) == 1
    assert model.lowest_cost([4] * 10) == 0
    assert model.lowest_cost([9] * 9 + [8]) == 9


def test_candidate_pattern():
    offsets = model.candidate_offsets((0, 0))
    assert offsets[0] == offsets[5] == (0, 0)
    assert model.candidate_offsets((3, 2)) == (
        (3, 2), (3, 1), (3, 3), (2, 2), (4, 2),
        (0, 0), (-1, -1), (1, -1), (-1, 1), (1, 1))
    assert model.fraction((-1, -6)) == (3, 2)

# ----------------------------------------------------------------------------
# Vector prediction
# ----------------------------------------------------------------------------

def neighbours(available="ABCD", a0=(4, 0), a1=(8, 0), b0=(12, 1), b1=(20, 2),
               c=(28, 3), d=(36, 4)):
    fields = model.Descriptor(
        qp=0, available={name: int(name in available) for name in "ABCD"},
        b0=b0, b1=b1, c=c, d=d, vectors=((0, 0),) * 9, reserved=0)
    return model.macroblock_neighbours(fields, (a0, a1))


def test_median():
    assert model.median(1, 5, 3) == 3
    assert model.median(-7, -7, 2) == -7
    vector, rule = model.predict_vector(P16, neighbours(), {})
    assert (vector, rule) == ((12, 1), "median")


def test_c_replaced_by_d():
    vector, rule = model.predict_vector(P16, neighbours("ABD", d=(-40, 9)), {})
    assert (vector, rule) == ((4, 1), "median")


def test_single_available_neighbour():
    assert model.predict_vector(P16, neighbours("B"), {}) == ((12, 1), "single")
    # C falls back to D, which is then the only one
    assert model.predict_vector(P16, neighbours("D"), {}) == ((36, 4), "single")


def test_none_available():
    assert model.predict_vector(P16, neighbours(""), {}) == ((0, 0), "median")


def test_directional_rules():
    refined = {H0: (-8, -8), V0: (-4, 5)}
    assert model.predict_vector(H0, neighbours(), refined) == ((12, 1), "directional")
    assert model.predict_vector(H1, neighbours(), refined) == ((8, 0), "directional")
    assert model.predict_vector(V0, neighbours(), refined) == ((4, 0), "directional")
    assert model.predict_vector(V1, neighbours(), refined) == ((28, 3), "directional")
    # V1 without C takes B0 through D
    assert model.predict_vector(V1, neighbours("ABD"), refined) == ((12, 1), "directional")


def test_directional_fallbacks():
    refined = {H0: (-8, -8), V0: (-4, 5)}
    # H0 without B: median of A0, (0, 0) and C
    assert model.predict_vector(H0, neighbours("ACD"), refined) == ((4, 0), "median")
    # H1 without A: only H0 is left
    assert model.predict_vector(H1, neighbours("BCD"), refined) == ((-8, -8), "single")
    # V1 without B and C: only V0 is left
    assert model.predict_vector(V1, neighbours("AD"), refined) == ((-4, 5), "single")


def test_inner_partitions():
    refined = {Q0: (1, 1), Q1: (5, -3), Q2: (-2, 7)}
    assert model.predict_vector(Q1, neighbours(), refined) == ((20, 2), "median")
    assert model.predict_vector(Q2, neighbours(), refined) == ((5, 0), "median")
    assert model.predict_vector(Q3, neighbours(), refined) == ((1, 1), "median")
    assert model.predict_vector(Q2, neighbours("BCD"), refined) == ((1, 0), "median")

# ----------------------------------------------------------------------------
# Vectors, modes and configuration
# ----------------------------------------------------------------------------

def test_clamping():
    assert model.clamp_vector((37, -17)) == ((37, -17), False)
    assert model.clamp_vector((38, 0)) == ((37, 0), True)
    assert model.clamp_vector((-128, 127)) == ((-37, 17), True)
    vectors = [(0, 0)] * 8 + [(0, -18)]
    assert model.clamp_vectors(vectors) == (tuple([(0, 0)] * 8 + [(0, -17)]), True)


def test_mode_decision():
    assert model.decide_mode([10, 10, 9, 9], 0b1111) == 2
    assert model.decide_mode([5, 8, 8, 9], 0b1110) == 1
    costs = model.mode_costs({}, 0)
    assert costs == [model.DISABLED_COST] * 4


def test_empty_mask():
    assert model.applied_mask(0) == 0b0001
    assert model.applied_mask(0b0100) == 0b0100
    window = [[(7 * x + 3 * y) % 256 for x in range(96)] for y in range(56)]
    current = [row[40:56] for row in window[20:36]]
    fields = model.Descriptor(30, dict.fromkeys("ABCD", 0), (0, 0), (0, 0), (0, 0), (0, 0),
                              ((0, 0),) * 9, 0)
    output = model.run_macroblock(model.window_beats(window), model.current_beats(current),
                                  model.pack_descriptor(fields),
                                  model.Config(0, model.RESET_LAMBDA), ((0, 0), (0, 0)), 7)
    result = output.result
    assert result.mask == 0b0001 and result.mode == 0 and result.sequence == 7
    # zero SATD plus lambda 7 at QP 30 times two one-bit differences
    assert result.costs == [14] + [model.DISABLED_COST] * 3
    assert list(output.searches) == [P16]
    expected = [model.pack_pixels(current[y][4 * strip:4 * strip + 4])
                for strip in range(4) for y in range(16)]
    assert output.prediction == expected


def test_reset_lambda_table():
    for qp, value in enumerate(model.RESET_LAMBDA):
        assert value == math.floor(math.sqrt(0.85 * 2 ** ((qp - 12) / 3)) + 0.5), qp
    assert model.lambda_for(model.RESET_CONFIG, 63) == 83


def test_ring_bit_map():
    lambdas = tuple(range(52))
    ring = model.pack_ring(model.Config(0b1010, lambdas))
    assert ring & 0xF == 0b1010
    assert (ring >> 4) & 0xFF == 0 and (ring >> 12) & 0xFF == 1
    assert (ring >> 412) & 0xFF == 51 and ring >> model.RING_BITS == 0
    assert model.unpack_ring(ring) == model.Config(0b1010, lambdas)


def fake_macroblock(seen):
    def record(window, current, descriptor, config, left, sequence):
        seen.append((config.mask, left, sequence))
        return model.Macroblock(None, None, None, None, ((4, -8), (12, 16)))
    return record


def test_core_resets_in_a_run():
    seen = []

    configs = [model.pack_ring(model.Config(0b0110, (0,) * 52))]
    words = [0, 0, model.NO_CONFIG | model.SEARCH_RESET, 0,
             model.NO_CONFIG | model.CORE_RESET, model.RING_RESET]
    inputs = [model.MacroblockInput((), (), ())] * len(words)
    original = model.run_macroblock
    model.run_macroblock = fake_macroblock(seen)
    try:
        model.run_case(words, configs, inputs)
    finally:
        model.run_macroblock = original

    # both core resets restart the sequence number, the ring reset does not
    zero = ((0, 0), (0, 0))
    moved = ((4, -8), (12, 16))
    assert seen == [(0b0110, zero, 0), (0b0110, moved, 1), (0b1111, zero, 0),
                    (0b0110, moved, 1), (0b1111, zero, 0), (0b0110, moved, 1)]


def test_sequence_number_wraps():
    seen = []
    words = [model.NO_CONFIG] * 300
    words[3] |= model.RING_RESET
    words[290] |= model.CORE_RESET
    inputs = [model.MacroblockInput((), (), ())] * len(words)
    original = model.run_macroblock
    model.run_macroblock = fake_macroblock(seen)
    try:
        model.run_case(words, [], inputs)
    finally:
        model.run_macroblock = original

    sequence = [number for _, _, number in seen]
    assert sequence[:5] == [0, 1, 2, 3, 4]
    assert sequence[254:259] == [254, 255, 0, 1, 2]
    assert sequence[288:292] == [32, 33, 0, 1]
    assert sequence[-1] == 9

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def test_result_round_trip():
    result = model.Result(mode=2, clamped=True, mask=0b0110,
                          costs=[model.DISABLED_COST, 65535, 1, model.DISABLED_COST],
                          quadrants=((-149, -69), (152, 72), (-1, 0), (511, -512)),
                          sequence=0xA5)
    beats = model.pack_result(result)
    assert beats[0] & 0xF == 0b0110 and (beats[0] >> 4) & 0xF == 0b0110
    assert beats[0] >> 59 == 0 and beats[1] >> 60 == 0 and beats[2] >> 48 == 0
    assert (beats[2] >> 40) & 0xFF == 0xA5
    assert model.unpack_result(beats) == result


def test_sequence_number_field():
    result = model.Result(mode=0, clamped=False, mask=0b0001,
                          costs=[0] + [model.DISABLED_COST] * 3,
                          quadrants=((0, 0),) * 4, sequence=255)
    assert model.pack_result(result)[2] == 0xFF << 40
    assert model.pack_result(result._replace(sequence=0))[2] == 0
    try:
        model.pack_result(result._replace(sequence=256))
    except AssertionError:
        pass
    else:
        raise AssertionError("sequence number 256 was packed")


def test_descriptor_round_trip():
    fields = model.Descriptor(
        qp=63, available={"A": 1, "B": 0, "C": 1, "D": 0},
        b0=(-2048, 2047), b1=(3, -5), c=(0, -1), d=(17, 18),
        vectors=tuple((i - 128, 127 - i) for i in range(9)), reserved=0x3F)
    beats = model.pack_descriptor(fields)
    assert beats[0] & 0x3F == 63 and (beats[0] >> 8) & 0xF == 0b0101
    assert model.unpack_descriptor(beats) == fields


def test_stream_layouts():
    window = [[(x + 3 * y) % 256 for x in range(96)] for y in range(56)]
    beats = model.window_beats(window)
    assert len(beats) == 336
    assert beats[7] & 0xFF == window[1][16] and beats[7] >> 120 == window[1][31]
    assert model.unpack_window(beats) == window
    current = [[x + 16 * y for x in range(16)] for y in range(16)]
    assert model.current_beats(current)[5] == 0x17161514
    assert model.unpack_current(model.current_beats(current)) == current


def test_prediction_order():
    window = [[(x + 3 * y) % 256 for x in range(96)] for y in range(56)]
    vectors = ((0, 0),) * 9
    searches = {part: model.Search(part, (0, 0), (0, 0), "", (0, 0), (), [], [], [], 0,
                                   (0, 0), (0, 0), []) for part in range(9)}
    beats = model.prediction_beats(window, model.MODE_8X8, vectors, searches)

    # Q0 strip 0 rows 0 to 7, Q0 strip 1, then Q1 from column 8
    assert beats[1] == model.pack_pixels(window[21][40:44])
    assert beats[8] == model.pack_pixels(window[20][44:48])
    assert beats[16] == model.pack_pixels(window[20][48:52])
    assert beats[63] == model.pack_pixels(window[35][52:56])


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
    print("model tests pass")
