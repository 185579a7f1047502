import numpy as np
import pytest

from model import codec
from model.params import SIGMA
from model.tests import reference


def records_of(rows):
    return np.array(rows, dtype=np.int64).reshape(len(rows), 3, 3)


def random_records(rng, width):
    records = np.empty((width, 3, 3), dtype=np.int64)
    records[..., 0] = rng.integers(0, 4096, size=(width, 3))
    records[..., 1:] = rng.integers(0, 64, size=(width, 3, 2))
    return records


# Variance table

def test_sigma_first_entries_and_last():
    assert [int(value) for value in SIGMA[:10]] == [8, 9, 9, 10, 11, 12, 13, 14, 15, 16]
    assert int(SIGMA[63]) == 1024
    assert len(SIGMA) == 64


def test_sigma_monotonic_and_equal_to_formula():
    values = [int(value) for value in SIGMA]
    assert all(later >= earlier for earlier, later in zip(values, values[1:]))
    assert values == reference.SIGMA


# Residual mapping and codes

@pytest.mark.parametrize("value, prediction, nbits, expected", [
    (100, 100, 12, 0),
    (101, 100, 12, 1),
    (99, 100, 12, 2),
    (97, 100, 12, 6),
    (2047, 0, 12, 4093),
    (0, 2048, 12, 4096),
    (2048, 0, 12, 4096),
    (0, 4095, 12, 1),
    (4095, 0, 12, 2),
    (31, 0, 6, 61),
    (0, 32, 6, 64),
    (32, 0, 6, 64),
    (63, 0, 6, 2),
    (0, 63, 6, 1),
])
def test_map_residual(value, prediction, nbits, expected):
    assert codec.map_residual(value, prediction, nbits) == expected


@pytest.mark.parametrize("u, code", [
    (0, "1"),
    (1, "010"),
    (2, "011"),
    (3, "00100"),
    (6, "00111"),
    (7, "0001000"),
])
def test_exp_golomb_hand_values(u, code):
    bits, length = codec.exp_golomb(u)
    assert length == len(code)
    assert format(bits, f"0{length}b") == code


def test_mean_residual_minus_three_gives_00111():
    u = codec.map_residual(1597, 1600, 12)
    bits, length = codec.exp_golomb(u)
    assert (u, length, format(bits, f"0{length}b")) == (6, 5, "00111")


def test_extreme_residuals_give_longest_codes():
    mean_code = codec.exp_golomb(codec.map_residual(0, 2048, 12))
    field_code = codec.exp_golomb(codec.map_residual(0, 32, 6))
    assert mean_code == (4097, 25)
    assert field_code == (65, 13)

    longest_mean = max(codec.exp_golomb(codec.map_residual(v, 0, 12))[1] for v in range(4096))
    longest_field = max(codec.exp_golomb(codec.map_residual(v, 0, 6))[1] for v in range(64))
    assert (longest_mean, longest_field) == (25, 13)


def test_exp_golomb_matches_definition():
    for u in range(0, 4097):
        bits, length = codec.exp_golomb(u)
        assert format(bits, f"0{length}b") == reference.code_string(u), u


# Raw line

def test_raw_word_counts():
    assert [codec.raw_words(width) for width in (1, 2, 3, 4, 5, 8)] == [3, 5, 7, 9, 12, 18]
    assert codec.raw_words(1280) == 2880
    assert codec.raw_words(960) == 2160


def test_raw_pack_one_record_by_hand():
    # component 0 is 0x123 0x05 0x3F, packing to the 24 bits 0x12317F
    records = records_of([[0x123, 0x05, 0x3F, 0x456, 0x00, 0x01, 0xFFF, 0x2A, 0x15]])
    words = [int(word) for word in codec.pack_raw(records)]
    assert words == [0x12317F45, 0x6001FFFA, 0x95000000]


def test_raw_pack_two_records_by_hand():
    records = records_of([[0x123, 0x05, 0x3F, 0x456, 0x00, 0x01, 0xFFF, 0x2A, 0x15],
                          [0, 0, 0, 0, 0, 0, 0, 0, 1]])
    words = [int(word) for word in codec.pack_raw(records)]
    assert words == [0x12317F45, 0x6001FFFA, 0x95000000, 0x00000000, 0x00010000]


def test_raw_pack_four_records_fill_nine_words():
    records = np.zeros((4, 3, 3), dtype=np.int64)
    records[3, 2, 2] = 63
    records[0, 0, 0] = 0x800
    words = [int(word) for word in codec.pack_raw(records)]
    assert len(words) == 9
    assert words[0] == 0x80000000
    assert words[8] == 0x0000003F
    assert all(word == 0 for word in words[1:8])


def test_raw_pack_matches_bit_string_and_pads_with_zeros():
    rng = np.random.default_rng(11)
    for width in (1, 2, 3, 5, 7, 16, 33):
        records = random_records(rng, width)
        words = [int(word) for word in codec.pack_raw(records)]
        assert words == reference.raw_pack(records)
        assert len(words) == reference.raw_word_count(width)
        padding = 32 * len(words) - 72 * width
        assert words[-1] & ((1 << padding) - 1) == 0
        np.testing.assert_array_equal(codec.unpack_raw(words, width), records)


# Coded line

HAND_LINE = [
    [2048, 1, 63, 2048, 1, 0, 2048, 1, 0],
    [0, 1, 63, 2048, 1, 0, 2048, 1, 0],
    [2048, 63, 0, 0, 63, 0, 0, 63, 0],
]

# The m0 code of every pixel and the m1 code of pixel 1 are the 25-bit
# code of -2048 (twelve zeros, then 1000000000001). The m1 of pixel 2 is
# predicted as 2048 + (2048 - 0), which wraps to 0, so its code is 1.
# Pixel 0 takes words 0 to 8 in stream order. In pixel 1 the m0 code
# leaves 7 bits in word 0 and goes on in word 9, and the m1 code leaves 6
# bits in word 3. In pixel 2 the m0 code leaves 14 bits in word 9 and goes
# on in word 10. v0 carries 010 1 00101, w0 carries 011 1 010, m1 carries
# 1, the 25-bit code and 1, and every other stream three codes of one bit.
HAND_WORDS = [
    0x00080080,
    0x52800000,
    0x74000000,
    0x80040060,
    0xE0000000,
    0xE0000000,
    0xE0000000,
    0xE0000000,
    0xE0000000,
    0x04004002,
    0x00200000,
]


def test_coded_line_by_hand():
    records = records_of(HAND_LINE)
    words = [int(word) for word in codec.encode_coded(records)]
    assert words == HAND_WORDS
    assert codec.coded_length(records) == 11
    np.testing.assert_array_equal(codec.decode_coded(HAND_WORDS, 3), records)


def test_coded_line_hand_words_agree_with_scalar_encoder():
    assert reference.encode_line(records_of(HAND_LINE)) == HAND_WORDS


# Pixel 0 predicts m1 from m0 and m2 from m1 alone. In pixel 1 the m1
# prediction 4094 + (4093 - 4090) wraps up to 1 and the m2 prediction
# 1 + (4089 - 4093) wraps down to 4093.
OFFSET_LINE = [
    [4090, 2, 3, 4093, 2, 1, 4089, 3, 1],
    [4094, 2, 3, 1, 3, 1, 4092, 3, 0],
]

OFFSET_CODES = [
    ["0001101", "00100", "00110", "00110", "1", "010", "0001001", "010", "010"],
    ["0001000", "1", "1", "1", "010", "1", "011", "1", "011"],
]

# one word per stream, first pixel's code then the second's
OFFSET_WORDS = [
    0x1A200000,
    0x24000000,
    0x34000000,
    0x34000000,
    0xA0000000,
    0x50000000,
    0x12C00000,
    0x50000000,
    0x4C000000,
]


def test_secondary_means_use_previous_offset():
    records = records_of(OFFSET_LINE)
    assert reference.stream_codes(records) == OFFSET_CODES
    assert [int(word) for word in codec.encode_coded(records)] == OFFSET_WORDS
    assert reference.encode_line(records) == OFFSET_WORDS
    assert codec.coded_length(records) == 9
    np.testing.assert_array_equal(codec.decode_coded(OFFSET_WORDS, 2), records)


def test_secondary_mean_predictions_wrap():
    # an exact offset prediction costs one bit whichever way the sum wraps
    for m0, m1, m2 in ((4000, 50, 4080), (30, 4070, 20), (2048, 0, 2048), (0, 4095, 0)):
        records = np.zeros((2, 3, 3), dtype=np.int64)
        records[:, :, 0] = [m0, m1, m2]
        records[1, :, 0] = [(m0 + 200) % 4096, (m1 + 200) % 4096, (m2 + 200) % 4096]
        words = [int(word) for word in codec.encode_coded(records)]
        assert words == reference.encode_line(records)
        assert [len(code) for code in reference.stream_codes(records)[1]] == [17] + [1] * 8
        np.testing.assert_array_equal(codec.decode_coded(words, 2), records)


def test_coded_words_match_scalar_encoder_on_random_lines():
    rng = np.random.default_rng(3)
    for width in (1, 2, 5, 17, 40, 64):
        records = random_records(rng, width)
        words = [int(word) for word in codec.encode_coded(records)]
        assert words == reference.encode_line(records), width


def smooth_records(rng, width):
    records = np.empty((width, 3, 3), dtype=np.int64)
    walk = 1600 + np.cumsum(rng.integers(-3, 4, size=width))
    records[:, 0, 0] = walk
    records[:, 1, 0] = walk + rng.integers(-40, 41, size=width)
    records[:, 2, 0] = records[:, 1, 0]
    records[..., 1] = 30 + rng.integers(0, 2, size=(width, 3))
    records[..., 2] = [40, 3, 0]
    return records


def extreme_lines():
    width = 48
    lines = []
    for mean, code in ((0, 0), (4095, 63), (2048, 32)):
        records = np.empty((width, 3, 3), dtype=np.int64)
        records[..., 0] = mean
        records[..., 1:] = code
        lines.append(records)

    alternating = np.zeros((width, 3, 3), dtype=np.int64)
    alternating[0::2, :, 0] = 4095
    alternating[0::2, :, 1:] = 63
    lines.append(alternating)

    # every residual is -2048 or -32, the longest codes, because m0 and both
    # mean offsets alternate between 2048 and 0
    longest = np.zeros((width, 3, 3), dtype=np.int64)
    longest[0::2, 0, 0], longest[0::2, 2, 0] = 2048, 2048
    longest[0::2, 0, 1:], longest[0::2, 1, 1], longest[0::2, 2, 1] = 32, 0, 32
    longest[1::2, 0, 1:], longest[1::2, 1, 1], longest[1::2, 2, 1] = 0, 32, 0
    longest[0::2, 1:, 2] = 32
    lines.append(longest)
    return lines


def test_longest_line_uses_longest_codes():
    longest = extreme_lines()[-1]
    lengths = [len(code) for codes in reference.stream_codes(longest) for code in codes]
    assert set(lengths) == {25, 13}


def test_coded_length_equals_encoded_length():
    rng = np.random.default_rng(5)
    lines = [random_records(rng, width) for width in (1, 3, 8, 31, 32, 33, 100)]
    lines += [smooth_records(rng, width) for width in (4, 60, 320)]
    lines += extreme_lines()
    for records in lines:
        assert codec.coded_length(records) == len(codec.encode_coded(records))
        assert codec.coded_length(records) == len(reference.encode_line(records))


def test_decode_inverts_encode():
    rng = np.random.default_rng(7)
    lines = [random_records(rng, width) for width in (1, 2, 9, 31, 32, 33, 200)]
    lines += [smooth_records(rng, width) for width in (1, 50, 640)]
    lines += extreme_lines()
    for records in lines:
        words = codec.encode_coded(records)
        np.testing.assert_array_equal(codec.decode_coded(words, records.shape[0]), records)


def test_decode_raises_when_words_run_out():
    rng = np.random.default_rng(9)
    for records in (records_of(HAND_LINE), random_records(rng, 20), smooth_records(rng, 40)):
        words = codec.encode_coded(records)
        with pytest.raises(ValueError):
            codec.decode_coded(words[:-1], records.shape[0])


# Stored form

def test_store_line_takes_raw_on_a_tie():
    records = np.zeros((4, 3, 3), dtype=np.int64)
    assert codec.coded_length(records) == 9 == codec.raw_words(4)
    is_raw, words = codec.store_line(records)
    assert is_raw
    assert [int(word) for word in words] == [0] * 9


def test_store_line_takes_raw_when_coded_is_longer():
    records = records_of(HAND_LINE)
    is_raw, words = codec.store_line(records)
    assert is_raw
    assert [int(word) for word in words] == reference.raw_pack(records)
    np.testing.assert_array_equal(codec.load_line(is_raw, words, 3), records)


def test_store_line_takes_coded_when_shorter():
    records = np.zeros((5, 3, 3), dtype=np.int64)
    is_raw, words = codec.store_line(records)
    assert not is_raw
    assert [int(word) for word in words] == [0xF8000000] * 9
    np.testing.assert_array_equal(codec.load_line(is_raw, words, 5), records)


def test_store_and_load_round_trip():
    rng = np.random.default_rng(13)
    for records in [random_records(rng, 16), smooth_records(rng, 16), smooth_records(rng, 320)]:
        is_raw, words = codec.store_line(records)
        coded = len(reference.encode_line(records))
        assert is_raw == (coded >= reference.raw_word_count(records.shape[0]))
        assert len(words) == min(coded, reference.raw_word_count(records.shape[0]))
        np.testing.assert_array_equal(codec.load_line(is_raw, words, records.shape[0]), records)


# Encoder clocks and the clock rule

@pytest.mark.parametrize("takers, full, clocks, full_after", [
    (0, True, 1, True), (1, True, 1, True), (2, True, 1, False), (3, True, 3, True),
    (4, True, 3, False), (5, True, 5, True),
    (0, False, 1, True), (1, False, 1, False), (2, False, 3, True), (3, False, 3, False),
    (4, False, 5, True), (5, False, 5, False),
])
def test_half_clocks(takers, full, clocks, full_after):
    got_clocks, got_full = codec.half_clocks(np.array([takers]), np.array([full]))
    assert (int(got_clocks[0]), bool(got_full[0])) == (clocks, full_after)


def test_encoder_clocks_by_hand():
    # Pixel 0 takes a word in every stream: 5 clocks for the first half with
    # a full credit, then 3 for the second. Three quiet pixels take 2 each,
    # the closing pixel 9, and the nine words come on top with 20 to settle.
    records = np.zeros((4, 3, 3), dtype=np.int64)
    assert codec.encoder_clock(records) == 20 + 9 + (8 + 6 + 9)
    assert reference.encoder_clocks(records) == 20 + 9 + (8 + 6 + 9)


def test_encoder_clocks_match_the_clock_by_clock_reference():
    rng = np.random.default_rng(21)
    for width in (1, 31, 32, 33, 95, 96, 97, 200):
        lines = [random_records(rng, width), smooth_records(rng, width)]
        heavy = smooth_records(rng, width)
        heavy[: width // 3] = random_records(rng, width // 3)
        lines.append(heavy)
        expected = [reference.encoder_clocks(records) for records in lines]
        assert [codec.encoder_clock(records) for records in lines] == expected
        np.testing.assert_array_equal(codec.encoder_clocks(np.stack(lines)), expected)


def front_loaded_records(rng, width, heavy):
    records = np.repeat(random_records(rng, 1), width, axis=0)
    records[:heavy] = random_records(rng, heavy)
    return records


def test_front_loaded_line_goes_raw_on_the_clock_rule():
    rng = np.random.default_rng(5)
    records = front_loaded_records(rng, 960, 320)
    budget = codec.ENCODE_BUDGET["dual1080"]
    assert codec.coded_length(records) < codec.raw_words(960)
    assert codec.encoder_clock(records) > budget
    assert not codec.store_line(records)[0]
    is_raw, words = codec.store_line(records, budget)
    assert is_raw
    np.testing.assert_array_equal(codec.load_line(is_raw, words, 960), records)


def test_spread_line_stays_coded_within_budget():
    rng = np.random.default_rng(5)
    records = smooth_records(rng, 960)
    budget = codec.ENCODE_BUDGET["dual1080"]
    assert codec.encoder_clock(records) <= budget
    assert not codec.store_line(records, budget)[0]
