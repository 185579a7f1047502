"""Raw and coded line formats of the stored state."""

import numpy as np

from .params import CODE_BITS, COMPONENTS, FIELDS, MEAN_BITS, RECORD_BITS

STREAMS = COMPONENTS * FIELDS
STREAM_BITS = np.array([MEAN_BITS, CODE_BITS, CODE_BITS] * COMPONENTS, dtype=np.int64)
WORD_BITS = 32

# z = u + 1 never exceeds 2^12 + 1, so a table gives the bit length
_BIT_LENGTH32 = np.array([value.bit_length() for value in range(1 << (MEAN_BITS + 1))], dtype=np.int32)


def raw_words(width):
    return -(-RECORD_BITS * width // WORD_BITS)


# Raw line

def pack_raw(records):
    records = np.asarray(records, dtype=np.int64)
    width = records.shape[0]

    # one component is 24 bits, so a record is exactly nine bytes
    component = (records[..., 0] << 12) | (records[..., 1] << 6) | records[..., 2]
    data = np.empty((width, COMPONENTS, 3), dtype=np.uint8)
    data[..., 0] = component >> 16
    data[..., 1] = (component >> 8) & 0xFF
    data[..., 2] = component & 0xFF

    padded = np.zeros(4 * raw_words(width), dtype=np.uint8)
    padded[:data.size] = data.ravel()
    return padded.view(">u4").astype(np.uint32)


def unpack_raw(words, width):
    words = np.asarray(words, dtype=np.uint32)
    if words.size < raw_words(width):
        raise ValueError(f"raw line of {width} pixels needs {raw_words(width)} words, got {words.size}")

    data = words[:raw_words(width)].astype(">u4").view(np.uint8)[:9 * width]
    data = data.reshape(width, COMPONENTS, 3).astype(np.int64)
    component = (data[..., 0] << 16) | (data[..., 1] << 8) | data[..., 2]
    records = np.empty((width, COMPONENTS, FIELDS), dtype=np.int64)
    records[..., 0] = component >> 12
    records[..., 1] = (component >> 6) & 0x3F
    records[..., 2] = component & 0x3F
    return records


# Prediction and codes

def exp_golomb(u):
    z = int(u) + 1
    return z, 2 * z.bit_length() - 1


def map_residual(value, prediction, nbits):
    size = 1 << nbits
    signed = (int(value) - int(prediction)) % size
    if signed >= size // 2:
        signed -= size
    return 2 * signed - 1 if signed > 0 else -2 * signed


def stream_values(records):
    """Stored fields of (..., W, 3, 3) records as (..., W, 9) in stream order."""
    records = np.asarray(records)
    return records.reshape(records.shape[:-2] + (STREAMS,)).astype(np.int32)


def _code_table():
    table = []
    for bits in (MEAN_BITS, CODE_BITS):
        size = 1 << bits
        table += [map_residual(residual, 0, bits) for residual in range(size)]
    return np.array(table, dtype=np.int32)


_CODE_NUMBER = _code_table()
_TABLE_BASE = np.where(STREAM_BITS == MEAN_BITS, 0, 1 << MEAN_BITS).astype(np.int32)
_FIELD_MASK = ((1 << STREAM_BITS) - 1).astype(np.int32)


def code_numbers(records):
    values = stream_values(records)
    previous = np.zeros_like(values)
    previous[..., 1:, :] = values[..., :-1, :]
    predicted = previous.copy()
    for stream in (3, 6):
        predicted[..., stream] = values[..., stream - 3] + previous[..., stream] - previous[..., stream - 3]
    for stream in (4, 7):
        predicted[..., stream] = values[..., stream - 3]
    return _CODE_NUMBER[((values - predicted) & _FIELD_MASK) + _TABLE_BASE]


def code_lengths(records, numbers=None):
    numbers = code_numbers(records) if numbers is None else numbers
    return 2 * _BIT_LENGTH32[numbers + 1] - 1


def coded_lengths(records, numbers=None):
    """Coded word count of every line of (..., W, 3, 3) records."""
    stream_bits = code_lengths(records, numbers).sum(axis=-2)
    return ((stream_bits + WORD_BITS - 1) // WORD_BITS).sum(axis=-1)


def coded_length(records):
    return int(coded_lengths(records))


# Encoder clocks

# The encoder codes a pixel in two halves (streams 0 to 4, then 5 to 8). A
# half with t takers takes one clock, plus two for each further step, and a
# step numbers two words only while the word credit is full. The credit is
# spent by every taker and comes back at one per clock, up to two.
FIRST_HALF = 5
CLOCK_SETTLE = 20
CLOSING_CLOCKS = 9
BLOCK = 32
LINE_CLOCKS = {"quad720": 4000, "dual1080": 2666}
WRITE_MARGIN = 64
ENCODE_BUDGET = {image: clocks - WRITE_MARGIN for image, clocks in LINE_CLOCKS.items()}


def word_takes(records, numbers=None):
    """Whether each stream takes a word at each pixel, as (..., W, 9)."""
    lengths = code_lengths(records, numbers)
    end = np.cumsum(lengths, axis=-2)
    return ((end + WORD_BITS - 1) >> 5) > ((end - lengths + WORD_BITS - 1) >> 5)


def half_clocks(takers, full):
    """Clocks of a half with `takers` takers, and whether the credit is full after it."""
    over = np.maximum(takers - np.where(full, 2, 1), 0)
    clocks = 1 + over + (over & 1)
    after = np.where(full, (takers & 1 == 1) | (takers == 0), takers & 1 == 0)
    return clocks, after


def encoder_clocks(records, numbers=None):
    """Bound on the encoder's clocks, from its descriptor to the end of the line,
    for every line of (..., W, 3, 3) records stored coded."""
    takes = word_takes(records, numbers)
    shape = takes.shape[:-2]
    width = takes.shape[-2]
    takes = takes.reshape(-1, width, STREAMS)
    first = takes[..., :FIRST_HALF].sum(axis=-1)
    second = takes[..., FIRST_HALF:].sum(axis=-1)

    # the pixel's clocks and the credit after it, for either credit before it
    pixel_clocks, full_after = {}, {}
    for full in (True, False):
        first_clocks, middle = half_clocks(first, full)
        second_clocks, full_after[full] = half_clocks(second, middle)
        pixel_clocks[full] = first_clocks + second_clocks

    steps = np.zeros(takes.shape[:2], dtype=np.int64)
    full = np.ones(takes.shape[0], dtype=bool)
    total = np.zeros(takes.shape[0], dtype=np.int64)
    for pixel in range(width):
        total += np.where(full, pixel_clocks[True][:, pixel], pixel_clocks[False][:, pixel])
        full = np.where(full, full_after[True][:, pixel], full_after[False][:, pixel])
        steps[:, pixel] = total

    # A word numbered in block k has left by the end of block k + 2, because
    # its stream fills it within 32 pixels and its engine fills again within
    # 32 more. The line therefore ends at most the settling and closing
    # clocks after the latest such step, plus the words from block k on.
    taken = takes.sum(axis=-1)
    before = np.cumsum(taken, axis=1) - taken
    words = before[:, -1] + taken[:, -1]

    def block_words(block):
        return before[:, BLOCK * block] if block > 0 else np.zeros(len(words), dtype=np.int64)

    lead = steps[:, -1] - block_words((width - 1) // BLOCK - 2)
    for pixel in range(BLOCK - 1, width - 1, BLOCK):
        lead = np.maximum(lead, steps[:, pixel] - block_words(pixel // BLOCK - 2))
    return (CLOCK_SETTLE + CLOSING_CLOCKS + words + lead).reshape(shape)


def encoder_clock(records):
    return int(encoder_clocks(records))


# Coded line

def encode_lines(records, numbers=None):
    """Coded words of every line of (H, W, 3, 3) records, as a list of arrays."""
    records = np.asarray(records)
    lines = records.shape[0]
    numbers = code_numbers(records) if numbers is None else numbers
    z = np.ascontiguousarray((numbers + 1).transpose(0, 2, 1))
    if z.size == 0:
        return [np.zeros(0, dtype=np.uint32) for _ in range(lines)]
    length = 2 * _BIT_LENGTH32[z] - 1
    end = np.cumsum(length, axis=2, dtype=np.int32)
    start = end - length
    words_before = (start + (WORD_BITS - 1)) >> 5
    takes = (end + (WORD_BITS - 1)) >> 5 > words_before

    # Words are numbered here stream by stream within each line, so the codes that share a
    # word are adjacent and one reduceat sums their disjoint bits.
    groups = lines * STREAMS
    taken = takes.reshape(groups, -1).sum(axis=1)
    base = np.cumsum(taken) - taken
    first = start >> 5
    over = end - (first << 5) - WORD_BITS
    code = z.astype(np.uint32)
    head = (code << np.maximum(-over, 0).astype(np.uint32)) >> np.maximum(over, 0).astype(np.uint32)
    head_word = (base[:, None] + first.reshape(groups, -1)).ravel()
    starts_word = np.ones(first.shape, dtype=bool)
    starts_word[..., 1:] = first[..., 1:] != first[..., :-1]
    boundaries = np.flatnonzero(starts_word)
    words = np.zeros(int(taken.sum()), dtype=np.uint32)
    words[head_word[boundaries]] = np.add.reduceat(head.ravel(), boundaries)

    # bits shifted past the top of a uint32 are dropped, which is the tail wanted
    spills = over > 0
    tail_word = head_word.reshape(over.shape)[spills] + 1
    words[tail_word] += code[spills] << (WORD_BITS - over[spills]).astype(np.uint32)

    # taking order is pixel by pixel, then stream order
    line, pixel, stream = np.nonzero(takes.transpose(0, 2, 1))
    ordered = words[base[line * STREAMS + stream] + words_before[line, stream, pixel]]
    counts = np.bincount(line, minlength=lines)
    return np.split(ordered, np.cumsum(counts)[:-1])


def encode_coded(records):
    return encode_lines(np.asarray(records)[None])[0]


_BIT_LENGTH16 = np.array([value.bit_length() for value in range(1 << 16)], dtype=np.int64)


def decode_lines(lines, width):
    """Decode a list of coded lines of the same width together, pixel by pixel."""
    count = len(lines)
    sizes = np.array([len(words) for words in lines], dtype=np.int64)
    table = np.zeros((count, int(sizes.max(initial=0)) + 1), dtype=np.int64)
    for index, words in enumerate(lines):
        table[index, :len(words)] = np.asarray(words, dtype=np.uint32)

    # state arrays are (stream, line)
    row_base = np.arange(count) * table.shape[1] - 1
    flat = table.ravel()
    longest = (2 * STREAM_BITS + 1)[:, None]
    buffer = np.zeros((STREAMS, count), dtype=np.int64)
    free = np.zeros((STREAMS, count), dtype=np.int64)
    taken = np.zeros(count, dtype=np.int64)
    invalid = np.zeros((STREAMS, count), dtype=bool)
    numbers = np.empty((width, STREAMS, count), dtype=np.int64)

    # The buffer holds the free bits of the current word (at most 31 of them) and, after a
    # fetch, the new word below them, so it stays under 2^63 in int64. A code of M leading
    # zeros fits in r free bits when 2M + 1 <= r, that is when the free bits are at least
    # 2^(r // 2). No code has 16 leading zeros, so the top 16 bits give M.
    for pixel in range(width):
        need = buffer < (1 << (free >> 1))
        after = taken + np.cumsum(need, axis=0)
        taken = after[-1]
        if np.any(taken > sizes):
            raise ValueError(f"coded line ran out of words at pixel {pixel}")
        fetched = flat.take(row_base + after, mode="clip")
        buffer = np.where(need, (buffer << WORD_BITS) | fetched, buffer)
        free += WORD_BITS * need

        top = (buffer >> np.maximum(free - 16, 0)) << np.maximum(16 - free, 0)
        length = 2 * (16 - _BIT_LENGTH16[top]) + 1
        invalid |= (top == 0) | (length > longest) | (length > free)
        free = np.maximum(free - length, 0)
        np.right_shift(buffer, free, out=numbers[pixel])
        buffer &= (1 << free) - 1

    if np.any(invalid):
        raise ValueError("coded line holds an invalid code")

    # residuals, then the running sums along the line and down the components
    signed = np.where(numbers % 2 == 0, numbers // 2, -(numbers // 2))
    half = (1 << STREAM_BITS)[:, None] // 2
    if np.any((signed < -half) | (signed >= half)):
        raise ValueError("coded line holds an out-of-range residual")

    # m1 - m0 and m2 - m1 run along the line like the other pixel-to-pixel streams
    values = signed
    for stream in (0, 1, 2, 3, 5, 6, 8):
        np.cumsum(signed[:, stream], axis=0, out=values[:, stream])
    for stream in (3, 4, 6, 7):
        values[:, stream] += values[:, stream - 3]
    values &= 2 * half - 1
    return np.ascontiguousarray(values.transpose(2, 0, 1)).reshape(count, width, COMPONENTS, FIELDS)


def decode_coded(words, width):
    return decode_lines([words], width)[0]


# Stored form

def stored_raw(coded, clocks, width, budget=None):
    """The choice: raw when coding saves no word, or when the encoder may need more
    clocks than the budget."""
    raw = np.asarray(coded) >= raw_words(width)
    if budget is not None:
        raw |= np.asarray(clocks) > budget
    return raw


def store_line(records, budget=None):
    width = np.asarray(records).shape[0]
    if not stored_raw(coded_length(records), encoder_clock(records), width, budget):
        return False, encode_coded(records)
    return True, pack_raw(records)


def load_line(is_raw, words, width):
    if is_raw:
        return unpack_raw(words, width)
    return decode_coded(words, width)
