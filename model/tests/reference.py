"""Scalar versions of the fixed-point rules, written apart from the model."""

import math

MEAN, VARIANCE, WEIGHT = 0, 1, 2
STREAM_BITS = [12, 6, 6] * 3


def sigma_table():
    # every value is positive, so floor(x + 0.5) rounds half away from zero
    return [math.floor(8 * 2 ** (code / 9) + 0.5) for code in range(64)]


SIGMA = sigma_table()


def as_records(records):
    return [[[int(value) for value in component] for component in record] for record in records]


# Raw line

def raw_bits(records):
    bits = ""
    for record in as_records(records):
        for mean, variance, weight in record:
            bits += format(mean, "012b") + format(variance, "06b") + format(weight, "06b")
    return bits


def raw_pack(records):
    bits = raw_bits(records)
    bits += "0" * (-len(bits) % 32)
    return [int(bits[start:start + 32], 2) for start in range(0, len(bits), 32)]


# Coded line

def code_number(value, prediction, nbits):
    size = 1 << nbits
    signed = (value - prediction) % size
    if signed >= size // 2:
        signed -= size
    return 2 * signed - 1 if signed > 0 else -2 * signed


def code_string(u):
    z = u + 1
    return "0" * (z.bit_length() - 1) + format(z, "b")


def stream_codes(records):
    """Code strings per pixel, nine streams in order m0 v0 w0 m1 v1 w1 m2 v2 w2."""
    previous = [[0, 0, 0] for _ in range(3)]
    lines = []
    for record in as_records(records):
        values = [record[component][field] for component in range(3) for field in range(3)]
        # offsets of the previous pixel, zero at the first
        offset1 = previous[1][MEAN] - previous[0][MEAN]
        offset2 = previous[2][MEAN] - previous[1][MEAN]
        predictions = [
            previous[0][MEAN], previous[0][VARIANCE], previous[0][WEIGHT],
            (record[0][MEAN] + offset1) % 4096, record[0][VARIANCE], previous[1][WEIGHT],
            (record[1][MEAN] + offset2) % 4096, record[1][VARIANCE], previous[2][WEIGHT],
        ]
        lines.append([code_string(code_number(value, prediction, nbits))
                      for value, prediction, nbits in zip(values, predictions, STREAM_BITS)])
        previous = record
    return lines


def encode_line(records):
    words = []
    current = [None] * 9
    free = [0] * 9

    for codes in stream_codes(records):
        for stream, code in enumerate(codes):
            if len(code) > free[stream]:
                head, code = code[:free[stream]], code[free[stream]:]
                if head:
                    word = words[current[stream]]
                    start = 32 - free[stream]
                    word[start:start + len(head)] = list(head)
                current[stream] = len(words)
                words.append(["0"] * 32)
                free[stream] = 32
            word = words[current[stream]]
            start = 32 - free[stream]
            word[start:start + len(code)] = list(code)
            free[stream] -= len(code)

    return [int("".join(word), 2) for word in words]


def raw_word_count(width):
    return (72 * width + 31) // 32


def word_takes(records):
    """For each pixel, whether each stream takes a word, from the free bits."""
    free = [0] * 9
    takes = []
    for codes in stream_codes(records):
        row = []
        for stream, code in enumerate(codes):
            row.append(len(code) > free[stream])
            free[stream] = free[stream] - len(code) + (32 if row[-1] else 0)
        takes.append(row)
    return takes


def encoder_clocks(records):
    """The encoder's clock bound, stepped clock by clock: every taker spends a
    credit, a credit returns each clock up to two, a step takes at most two
    takers, and a half that needs another step spends a clock reloading."""
    credit = 2
    clock = 0
    steps, before = [], []
    count = 0

    def half(takers):
        nonlocal credit, clock
        left = takers
        while True:
            go = min(left, credit, 2)
            credit = min(2, credit - go + 1)
            clock += 1
            left -= go
            if left == 0:
                return
            credit = min(2, credit + 1)
            clock += 1

    takes = word_takes(records)
    for row in takes:
        before.append(count)
        half(sum(row[:5]))
        half(sum(row[5:]))
        count += sum(row)
        steps.append(clock)

    # the closing pixel after a clock without a step, every stream closing its word
    closing = clock
    credit = min(2, credit + 1)
    clock += 1
    half(5)
    half(4)
    closing = clock - closing

    width = len(takes)
    block_start = [before[32 * block] if block > 0 else 0 for block in range(-2, (width + 31) // 32)]
    lead = steps[-1] - block_start[(width - 1) // 32]
    for pixel in range(31, width - 1, 32):
        lead = max(lead, steps[pixel] - block_start[pixel // 32])
    return 20 + closing + count + lead


# Mixture update

def near(x, component, k):
    mean, variance, weight = component
    return weight > 0 and 8 * abs(x - mean) <= k * SIGMA[variance]


def background(luma, record, params):
    return near(16 * int(luma), [int(value) for value in record[0]], params.k1)


def plain_step(distance, sigma):
    if distance > sigma:
        return 1
    if 2 * distance < sigma:
        return -1
    return 0


def graded_step(distance, sigma):
    if 16 * distance < 11 * sigma:
        return -1
    step = 0
    for bound in (20, 27, 33, 39, 45, 51):
        if 16 * distance > bound * sigma:
            step += 1
    return step


def update_pixel(luma, record, flag, surround, params):
    x = 16 * int(luma)
    components = [[int(value) for value in component] for component in record]

    matched = -1
    for index in range(3):
        if near(x, components[index], params.k1):
            matched = index
            break
    if matched < 0 and surround:
        for index in range(3):
            if near(x, components[index], params.k2):
                matched = index
                break

    strongest = components[0][WEIGHT]
    if matched >= 0:
        component = components[matched]
        distance = abs(x - component[MEAN])
        sigma = SIGMA[component[VARIANCE]]
        if x > component[MEAN]:
            component[MEAN] += 1
        elif x < component[MEAN]:
            component[MEAN] -= 1
        step = graded_step(distance, sigma) if params.graded_variance else plain_step(distance, sigma)
        component[VARIANCE] = min(max(component[VARIANCE] + step, 0), 63)
        weight = min(component[WEIGHT] + 1, 63)
        if flag:
            weight = max(weight, strongest)
        for index in range(3):
            if index != matched:
                components[index][WEIGHT] = max(components[index][WEIGHT] - 1, 0)
        component[WEIGHT] = weight
    else:
        for index in range(3):
            components[index][WEIGHT] = max(components[index][WEIGHT] - 1, 0)
        components[2] = [x, params.vinit, params.winit]

    if matched >= 0 and components[matched][WEIGHT] >= params.kbf:
        bk_index = matched
    else:
        bk_index = None

    # Python's sort is stable
    order = sorted(range(3), key=lambda index: -components[index][WEIGHT])
    post = [list(components[index]) for index in order]
    bk = components[bk_index][MEAN] if bk_index is not None else post[0][MEAN]
    for index in (1, 2):
        if post[index][WEIGHT] == 0:
            post[index][MEAN] = post[index - 1][MEAN]
            post[index][VARIANCE] = post[index - 1][VARIANCE]
    return post, bk, matched


def surround_check(luma, pre, params):
    height, width = len(luma), len(luma[0])
    flags = [[background(luma[y][x], pre[y][x], params) for x in range(width)] for y in range(height)]
    result = [[False] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    ny, nx = y + dy, x + dx
                    if (dy or dx) and 0 <= ny < height and 0 <= nx < width and flags[ny][nx]:
                        result[y][x] = True
    return result


def update_frame(luma, pre, flag, params):
    luma = [[int(value) for value in row] for row in luma]
    height, width = len(luma), len(luma[0])
    surround = surround_check(luma, pre, params)
    post = [[None] * width for _ in range(height)]
    bk = [[0] * width for _ in range(height)]
    matched = [[-1] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            post[y][x], bk[y][x], matched[y][x] = update_pixel(luma[y][x], pre[y][x], flag,
                                                               surround[y][x], params)
    return post, bk, matched


def learned_record(luma, params):
    x = 16 * int(luma)
    return [[x, params.vinit, params.kbf], [x, params.vinit, 0], [x, params.vinit, 0]]


# Change detection

def difference(luma, bk):
    return [[min(255, (abs(16 * int(value) - int(background)) + 8) // 16)
             for value, background in zip(row, bk_row)] for row, bk_row in zip(luma, bk)]


def window(values, y, x):
    height, width = len(values), len(values[0])
    return [values[min(max(y + dy, 0), height - 1)][min(max(x + dx, 0), width - 1)]
            for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


def mean3x3(ad):
    return [[(2 * sum(window(ad, y, x)) + 9) // 18 for x in range(len(ad[0]))] for y in range(len(ad))]


def max3x3(a):
    return [[max(window(a, y, x)) for x in range(len(a[0]))] for y in range(len(a))]


# Threshold

def block_terms(values):
    histogram = [0] * 32
    for value in values:
        histogram[min(value, 31)] += 1
    peaks = []
    for section in range(4):
        bins = range(8 * section, 8 * section + 8)
        best = bins[0]
        for index in bins:
            if histogram[index] > histogram[best]:
                best = index
        peaks.append(best)
    count = len(values)
    return peaks, (2 * sum(values) + count) // (2 * count)


def global_threshold(d):
    height, width = len(d), len(d[0])
    total = 0
    blocks = 0
    for top in range(0, height, 64):
        for left in range(0, width, 64):
            values = [d[y][x] for y in range(top, min(top + 64, height))
                      for x in range(left, min(left + 64, width))]
            peaks, mu = block_terms(values)
            total += sum(peaks) + mu
            blocks += 1
    return (2 * total + 5 * blocks) // (10 * blocks)


def decide(tg, nv, t_index, params):
    q0, q1, q2 = params.q
    t1 = tg + (params.a * nv + 2048) // 4096
    if 2 * t1 <= q0 + q1:
        level = 0
    elif 2 * t1 <= q1 + q2:
        level = 1
    else:
        level = 2
    if level > t_index:
        t_index += 1
    elif level < t_index:
        t_index -= 1
    return t1, params.q[level], t_index


# Noise estimate

def block_measures(block):
    pixels = [int(value) for row in block for value in row]
    s1 = sum(pixels)
    s2 = sum(value * value for value in pixels)
    variance = 25 * s2 - s1 * s1

    def line(points):
        values = [int(block[r][c]) for r, c in points]
        return abs(4 * values[2] - values[0] - values[1] - values[3] - values[4])

    h = 0
    for middle in (1, 2, 3):
        h += line([(middle, c) for c in range(5)])
        h += line([(r, middle) for r in range(5)])
    h += line([(i, i) for i in range(5)])
    h += line([(i, 4 - i) for i in range(5)])
    return h, variance


def noise_blocks(luma):
    height, width = len(luma), len(luma[0])
    measures = []
    for by in range(height // 5):
        for bx in range(width // 5):
            block = [row[5 * bx:5 * bx + 5] for row in luma[5 * by:5 * by + 5]]
            measures.append(block_measures(block))
    return measures


def noise_estimate(luma, hc_prev, vr_prev, nv_prev):
    """Returns (hc, vr, nv, selected) of the frame."""
    measures = noise_blocks(luma)
    count = len(measures)
    if count == 0:
        return hc_prev, vr_prev, nv_prev, 0

    hq = sorted(min(h, 1023) for h, _ in measures)
    hc = hq[-(-count // 10) - 1]

    candidates = sorted((h, index, variance) for index, (h, variance) in enumerate(measures))[:3]
    references = sorted(variance for _, _, variance in candidates)
    if len(references) == 3:
        vr = references[1]
    else:
        vr = references[0]

    selected = [variance for h, variance in measures
                if min(h, 1023) <= hc_prev and vr_prev <= 2 * variance and variance <= 2 * vr_prev]
    if selected:
        nv = (16 * sum(selected)) // (625 * len(selected))
    else:
        nv = nv_prev
    return hc, vr, nv, len(selected)


# Whole frame

def run_frame(luma, pre, decisions, params):
    """decisions is a dict with t_index, hc, vr, nv and flag. NV of this frame feeds T1."""
    luma = [[int(value) for value in row] for row in luma]
    height, width = len(luma), len(luma[0])
    threshold = params.q[decisions["t_index"]]

    post, bk, matched = update_frame(luma, pre, decisions["flag"], params)
    ad = difference(luma, bk)
    a = mean3x3(ad)
    d = max3x3(a)
    mask = [[value > threshold for value in row] for row in d]
    fg = sum(sum(row) for row in mask)

    tg = global_threshold(d)
    hc, vr, nv, selected = noise_estimate(luma, decisions["hc"], decisions["vr"], decisions["nv"])
    t1, tq, t_index = decide(tg, nv, decisions["t_index"], params)
    flag = 256 * fg > params.f * width * height
    return {
        "post": post, "bk": bk, "matched": matched, "ad": ad, "a": a, "d": d, "mask": mask,
        "t": threshold, "tg": tg, "t1": t1, "tq": tq, "fg": fg, "selected": selected,
        "next": {"t_index": t_index, "hc": hc, "vr": vr, "nv": nv, "flag": flag},
    }


RESET_DECISIONS = {"t_index": 1, "hc": 1023, "vr": 0, "nv": 0, "flag": False}
