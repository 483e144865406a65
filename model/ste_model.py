"""Bit-exact reference model of one Antakya-STE layer-tile and of the engine's streams.

The convolution and the norm sums are computed twice, once from their definitions and once by
walking the engine's schedule of blocks, taps, groups and passes through the two memory maps, and
the two results must agree. Everything narrower than INT32 goes through the scalar functions below,
which use plain Python integers.
"""

import math
from collections import Counter

import numpy as np

# sizes
CHANNELS = 64
TILES = 16
LANES = 4
TILE_SIDE = 16
BANK_SIDE = 17
OUT_SIDE = 32
BLOCKS = 64
BLOCK_PIXELS = 16
BEATS_PER_PIXEL = 4

# memories
MACRO_WORDS = 256
BANK_MACROS = 3
BANK_WORDS = BANK_MACROS * MACRO_WORDS
WEIGHT_MACROS = 5
WEIGHT_WORDS = WEIGHT_MACROS * MACRO_WORDS
TAP_WORDS = 128
GAMMA_BASE = 9 * TAP_WORDS

# schedule
PASS_CYCLES = 16
CYCLE_BOUND = 240_000

# Pipeline fill plus the drains of y(62) and y(63), which no convolution hides. This is an
# estimate until the RTL gives its own figure.
TAIL_CYCLES = 230

# packet kinds
KIND_WEIGHTS = 1
KIND_PARAMS = 2
KIND_SCALES = 3
KIND_FEATURES = 4
KIND_LATENTS = 5
KIND_NAMES = {1: "WEIGHTS", 2: "PARAMS", 3: "SCALES", 4: "FEATURES", 5: "LATENTS"}

MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1


# arithmetic

def rne_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half:
        return quotient + (quotient & 1)
    return quotient


def is_tie(value, shift):
    return shift > 0 and (value & ((1 << shift) - 1)) == (1 << (shift - 1))


def sat8(value):
    return min(127, max(-128, value))


def dequant(latent, scale, shift):
    return sat8(rne_shift(latent * scale, shift))


def requant(acc, m1, s1):
    return sat8(rne_shift(acc * m1, s1))


def square(x):
    return min(127, rne_shift(x * x, 7))


def sqrt_norm(n):
    """Return (zero, M, e) with r = M * 2^(e - 8), M in 256..511, or (1, 0, 0) for n <= 0."""
    if n <= 0:
        return 1, 0, 0
    e = (n.bit_length() - 1) // 2
    scaled = n << (2 * (10 - e))
    q = math.isqrt(scaled)
    mantissa = q >> 2
    guard = (q >> 1) & 1
    sticky = (q & 1) | (q * q != scaled)
    if guard and (sticky or (mantissa & 1)):
        mantissa += 1
    if mantissa == 512:
        mantissa = 256
        e += 1
    return 0, mantissa, e


def sqrt_detail(n):
    """Truncated mantissa, guard and sticky of sqrt_norm, for counting corners."""
    e = (n.bit_length() - 1) // 2
    scaled = n << (2 * (10 - e))
    q = math.isqrt(scaled)
    return q >> 2, (q >> 1) & 1, (q & 1) | (q * q != scaled)


def norm_output(x, zero, mantissa, e, s2):
    if zero:
        return 0
    return sat8(rne_shift((x * mantissa) << e, s2 + 8))


# channel groups and memory maps

def groups(cin_per_tile):
    """(first channel, channel count) of every group."""
    count = -(-CHANNELS // cin_per_tile)
    return [(g * cin_per_tile, min(cin_per_tile, CHANNELS - g * cin_per_tile)) for g in range(count)]


def conv_pass_words(tap, group, cin_per_tile):
    first, count = groups(cin_per_tile)[group]
    base = tap * TAP_WORDS + 2 * first
    return range(base, base + 2 * count)


def gamma_words(group, cin_per_tile):
    first, count = groups(cin_per_tile)[group]
    base = GAMMA_BASE + 2 * first
    return range(base, base + 2 * count)


def weight_map(cin_per_tile):
    """Rows (name, tap, group, first word, last word) in address order; checks overlap and fit."""
    rows = []
    for tap in range(9):
        for group in range(len(groups(cin_per_tile))):
            words = conv_pass_words(tap, group, cin_per_tile)
            rows.append(("conv", tap, group, words[0], words[-1]))
    for group in range(len(groups(cin_per_tile))):
        words = gamma_words(group, cin_per_tile)
        rows.append(("gamma", None, group, words[0], words[-1]))

    owner = [None] * WEIGHT_WORDS
    for row in rows:
        assert row[4] < WEIGHT_WORDS, f"{row} beyond {WEIGHT_WORDS} words"
        for word in range(row[3], row[4] + 1):
            assert owner[word] is None, f"word {word} used by {owner[word]} and {row}"
            owner[word] = row
    return rows


def weight_words_used(cin_per_tile):
    return sum(row[4] - row[3] + 1 for row in weight_map(cin_per_tile))


def weight_record(image, words, tile, count):
    """Tile's record of 32 * count bits from the concatenated words (word 0 at the LSBs)."""
    packed = 0
    for index, word in enumerate(words):
        packed |= image[word] << (256 * index)
    width = 32 * count
    return (packed >> (tile * width)) & ((1 << width) - 1)


def record_byte(record, channel, lane):
    byte = (record >> ((LANES * channel + lane) * 8)) & 0xFF
    return byte - 256 if byte & 0x80 else byte


def weight_image(weights, gamma, cin_per_tile):
    """1,280 words of 256 bits. weights[co][ci][ky][kx] and gamma[co][c] are INT8."""
    image = [0] * WEIGHT_WORDS
    weight_map(cin_per_tile)

    def store(words, lookup, first, count):
        packed = 0
        for tile in range(TILES):
            record = 0
            for k in range(count):
                for lane in range(LANES):
                    byte = int(lookup(LANES * tile + lane, first + k)) & 0xFF
                    record |= byte << ((LANES * k + lane) * 8)
            packed |= record << (tile * 32 * count)
        for index, word in enumerate(words):
            image[word] = (packed >> (256 * index)) & MASK256

    for tap in range(9):
        ky, kx = divmod(tap, 3)
        for group, (first, count) in enumerate(groups(cin_per_tile)):
            store(conv_pass_words(tap, group, cin_per_tile),
                  lambda co, ci: weights[co][ci][ky][kx], first, count)
    for group, (first, count) in enumerate(groups(cin_per_tile)):
        store(gamma_words(group, cin_per_tile), lambda co, c: gamma[co][c], first, count)
    return image


def bus_record(record, count, cin_per_tile):
    """A short record is padded with zeros at the top of the 32N-bit weight bus."""
    assert record < (1 << (32 * count)) and count <= cin_per_tile
    return record


def bank_location(i, j, half):
    word = 2 * (BANK_SIDE * i + j) + half
    return word % BANK_MACROS, word // BANK_MACROS


def bank_words_used():
    return 2 * BANK_SIDE * BANK_SIDE


def bank_image(pixels, rows, cols):
    """Three macros of 256 words from INT8 pixels[c][i][j] for i < rows, j < cols. None = never written."""
    macros = [[None] * MACRO_WORDS for _ in range(BANK_MACROS)]
    for i in range(rows):
        for j in range(cols):
            for half in range(2):
                word = 0
                for k in range(32):
                    word |= (int(pixels[32 * half + k][i][j]) & 0xFF) << (8 * k)
                macro, address = bank_location(i, j, half)
                macros[macro][address] = word
    return macros


def bank_read_group(macros, i, j, first, count, bottom, right):
    """Channels first..first+count-1 of pixel (i, j) as the activation root sees them."""
    halves = sorted({c // 32 for c in range(first, first + count)})
    locations = [bank_location(i, j, half) for half in halves]
    assert len({macro for macro, _ in locations}) == len(locations), "two words from one macro"
    if (bottom and i == TILE_SIDE) or (right and j == TILE_SIDE):
        return [0] * count
    words = {}
    for half, (macro, address) in zip(halves, locations):
        word = macros[macro][address]
        assert word is not None, f"pixel ({i}, {j}) read but never written"
        words[half] = word
    values = []
    for c in range(first, first + count):
        byte = (words[c // 32] >> (8 * (c % 32))) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


# schedule

def block_phase(block):
    return (block >> 1) & 1, block & 1


def block_taps(block):
    """(ky, kx, input row, column offset) of every tap of a block, in schedule order."""
    m = block >> 2
    py, px = block_phase(block)
    rows = [(1, m)] if py == 0 else [(0, m + 1), (2, m)]
    cols = [(1, 0)] if px == 0 else [(0, 1), (2, 0)]
    return [(ky, kx, i, dj) for ky, i in rows for kx, dj in cols]


def block_order():
    """conv(0), conv(1), norm(0), conv(2), norm(1), ..., conv(63), norm(62), norm(63)."""
    order = [("conv", 0)]
    for block in range(1, BLOCKS):
        order += [("conv", block), ("norm", block - 1)]
    order.append(("norm", BLOCKS - 1))
    return order


def schedule_passes(cin_per_tile):
    group_count = len(groups(cin_per_tile))
    conv = sum(len(block_taps(block)) for block in range(BLOCKS)) * group_count
    norm = BLOCKS * group_count
    return conv, norm


def schedule_cycles(cin_per_tile):
    conv, norm = schedule_passes(cin_per_tile)
    return (conv + norm) * PASS_CYCLES + TAIL_CYCLES


def cycle_bound(cin_per_tile):
    return CYCLE_BOUND / cin_per_tile


# layer-tile

class Layer:
    """Weights and parameters of one layer. Arrays are indexed by output channel first."""

    def __init__(self, weights, gamma, beta, m1, s1, s2):
        self.weights = np.asarray(weights, dtype=np.int64)
        self.gamma = np.asarray(gamma, dtype=np.int64)
        self.beta = [int(v) for v in beta]
        self.m1 = [int(v) for v in m1]
        self.s1 = [int(v) for v in s1]
        self.s2 = [int(v) for v in s2]
        assert self.weights.shape == (CHANNELS, CHANNELS, 3, 3)
        assert self.gamma.shape == (CHANNELS, CHANNELS)
        assert all(0 <= v <= 0xFFFF for v in self.beta)
        assert all(0 <= v <= 0xFF for v in self.m1)
        assert all(0 <= v <= 31 for v in self.s1 + self.s2)


def halo_applied(pixels, bottom, right):
    values = np.array(pixels, dtype=np.int64)
    if bottom:
        values[:, TILE_SIDE, :] = 0
    if right:
        values[:, :, TILE_SIDE] = 0
    return values


def conv_direct(pixels, weights):
    """Transposed convolution from the definition: y = 2i - 1 + ky, x = 2j - 1 + kx."""
    out = np.zeros((CHANNELS, OUT_SIDE, OUT_SIDE), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            contribution = np.einsum("oc,cij->oij", weights[:, :, ky, kx], pixels)
            for i in range(BANK_SIDE):
                y = 2 * i - 1 + ky
                if not 0 <= y < OUT_SIDE:
                    continue
                for j in range(BANK_SIDE):
                    x = 2 * j - 1 + kx
                    if 0 <= x < OUT_SIDE:
                        out[:, y, x] += contribution[:, i, j]
    return out


def norm_direct(squares, layer):
    return np.array(layer.beta, dtype=np.int64)[:, None, None] + np.einsum(
        "oc,cyx->oyx", layer.gamma, squares)


def block_pixel(block, n):
    m = block >> 2
    py, px = block_phase(block)
    return 2 * m + py, 2 * n + px


def run_layer(pixels, layer, cin_per_tile, bottom, right, counts=None):
    """One layer-tile on an INT8 input tile pixels[c][i][j] (17 x 17, halo included).

    Returns the output beats and a dict of the intermediate tensors, indexed [channel][y][x].
    """
    if counts is None:
        counts = Counter()
    rows = TILE_SIDE if bottom else BANK_SIDE
    cols = TILE_SIDE if right else BANK_SIDE
    macros = bank_image(pixels, rows, cols)
    image = weight_image(layer.weights, layer.gamma, cin_per_tile)
    group_list = groups(cin_per_tile)

    # direct reference
    acc_direct = conv_direct(halo_applied(pixels, bottom, right), layer.weights)
    assert int(np.abs(acc_direct).max()) < (1 << 25)

    # scheduled walk
    acc = np.zeros_like(acc_direct)
    x_tensor = np.zeros_like(acc_direct)
    n_tensor = np.zeros_like(acc_direct)
    y_tensor = np.zeros_like(acc_direct)
    x_buffers = [None, None]
    buffer_state = ["free", "free"]
    drains = []
    beats = []
    passes = 0

    for kind, block in block_order():
        buf = block % 2
        ring = np.zeros((BLOCK_PIXELS, CHANNELS), dtype=np.int64)

        if kind == "conv":
            # y of an earlier block drains while this block convolves
            while drains:
                beats += drain_block(drains.pop(0), x_buffers, buffer_state)
            taps = block_taps(block)
            for tap_index, (ky, kx, i, dj) in enumerate(taps):
                words_tap = 3 * ky + kx
                for group, (first, count) in enumerate(group_list):
                    activations = np.array(
                        [bank_read_group(macros, i, n + dj, first, count, bottom, right)
                         for n in range(BLOCK_PIXELS)], dtype=np.int64)
                    words = conv_pass_words(words_tap, group, cin_per_tile)
                    lane_weights = pass_weights(image, words, count, cin_per_tile)
                    tree = activations @ lane_weights
                    first_pass = tap_index == 0 and group == 0
                    ring = tree if first_pass else ring + tree
                    passes += 1

            # last pass writes x through the requantizer
            assert buffer_state[buf] == "free", f"x({block}) overwrites y not yet drained"
            x_block = np.zeros((BLOCK_PIXELS, CHANNELS), dtype=np.int64)
            for n in range(BLOCK_PIXELS):
                y, x = block_pixel(block, n)
                for co in range(CHANNELS):
                    value = int(ring[n, co])
                    acc[co, y, x] = value
                    x_block[n, co] = count_requant(value, layer.m1[co], layer.s1[co], counts)
                    x_tensor[co, y, x] = x_block[n, co]
            x_buffers[buf] = x_block
            buffer_state[buf] = "x"

        else:
            assert buffer_state[buf] == "x"
            x_block = x_buffers[buf]
            squares = np.array([[count_square(int(x_block[n, c]), counts) for c in range(CHANNELS)]
                                for n in range(BLOCK_PIXELS)], dtype=np.int64)
            for group, (first, count) in enumerate(group_list):
                lane_gamma = pass_weights(image, gamma_words(group, cin_per_tile), count,
                                          cin_per_tile)
                tree = squares[:, first:first + count] @ lane_gamma
                ring = tree + np.array(layer.beta, dtype=np.int64) if group == 0 else ring + tree
                passes += 1

            # last pass normalizes and writes y over x
            y_block = np.zeros_like(x_block)
            for n in range(BLOCK_PIXELS):
                y, x = block_pixel(block, n)
                for co in range(CHANNELS):
                    norm_sum = int(ring[n, co])
                    n_tensor[co, y, x] = norm_sum
                    y_block[n, co] = count_normalize(int(x_block[n, co]), norm_sum,
                                                     layer.s2[co], co, layer, counts)
                    y_tensor[co, y, x] = y_block[n, co]
            x_buffers[buf] = y_block
            buffer_state[buf] = "y"
            drains.append(block)

    while drains:
        beats += drain_block(drains.pop(0), x_buffers, buffer_state)

    # both computations must agree
    assert np.array_equal(acc, acc_direct), "scheduled and direct convolution differ"
    squares_all = np.vectorize(square)(x_tensor)
    assert np.array_equal(n_tensor, norm_direct(squares_all, layer)), "norm sums differ"
    assert passes == sum(schedule_passes(cin_per_tile))
    assert len(beats) == BLOCKS * BLOCK_PIXELS * BEATS_PER_PIXEL

    trace = {"acc": acc, "x": x_tensor, "s": squares_all, "n": n_tensor, "y": y_tensor,
             "passes": passes}
    return beats, trace


def pass_weights(image, words, count, cin_per_tile):
    """Matrix [channel k][output channel] of one pass, read tile by tile through the weight bus."""
    matrix = np.zeros((count, CHANNELS), dtype=np.int64)
    for tile in range(TILES):
        record = bus_record(weight_record(image, words, tile, count), count, cin_per_tile)
        for k in range(count):
            for lane in range(LANES):
                matrix[k, LANES * tile + lane] = record_byte(record, k, lane)
    return matrix


def drain_block(block, x_buffers, buffer_state):
    buf = block % 2
    assert buffer_state[buf] == "y"
    y_block = x_buffers[buf]
    py, px = block_phase(block)
    beats = []
    for n in range(BLOCK_PIXELS):
        for q in range(BEATS_PER_PIXEL):
            data = 0
            for k in range(16):
                data |= (int(y_block[n, 16 * q + k]) & 0xFF) << (8 * k)
            last = int(n == BLOCK_PIXELS - 1 and q == BEATS_PER_PIXEL - 1)
            beats.append((data, (py << 1) | px, last))
    buffer_state[buf] = "free"
    return beats


# counted arithmetic (the corner counts of the generated cases)

def count_requant(acc, m1, s1, counts):
    product = acc * m1
    rounded = rne_shift(product, s1)
    if is_tie(product, s1):
        counts["requant tie"] += 1
    if rounded > 127:
        counts["requant saturates high"] += 1
    if rounded < -128:
        counts["requant saturates low"] += 1
    if rounded == 128 and s1 > 0 and product >> s1 == 127:
        counts["requant rounds 127 up"] += 1
    x = sat8(rounded)
    if x == -128:
        counts["x = -128"] += 1
    return x


def count_square(x, counts):
    if is_tie(x * x, 7):
        counts["squarer tie"] += 1
    if x == -128:
        counts["squarer clamp at x = -128"] += 1
    return square(x)


def count_normalize(x, norm_sum, s2, channel, layer, counts):
    zero, mantissa, e = sqrt_norm(norm_sum)
    if zero:
        if not layer.gamma[channel].any():
            counts["n = 0, zero gamma row"] += 1
        elif norm_sum == 0 and layer.beta[channel] == 0:
            counts["n = 0, beta = 0 and small x"] += 1
        else:
            counts["n < 0"] += 1
        return 0
    truncated, guard, sticky = sqrt_detail(norm_sum)
    if guard and not sticky:
        counts["sqrt tie, rounds " + ("up" if truncated & 1 else "down")] += 1
    if truncated == 511 and mantissa == 256:
        counts["sqrt carry (M = 512)"] += 1
    scaled = (x * mantissa) << e
    rounded = rne_shift(scaled, s2 + 8)
    if is_tie(scaled, s2 + 8):
        counts["norm output tie"] += 1
    if rounded > 127:
        counts["norm output saturates high"] += 1
    if rounded < -128:
        counts["norm output saturates low"] += 1

    # leading base-4 digit of n at bits 7:6 or below, with y depending on the root
    if x != 0 and norm_sum < 64 and norm_sum not in (1, 4, 16) and -128 <= rounded <= 127:
        counts["sqrt of n in 2 to 63, not a power of 4"] += 1
    if x != 0 and 128 <= norm_sum < 192:
        counts["sqrt of n in 128 to 191"] += 1
    return sat8(rounded)


def count_dequant(latent, scale, shift, counts):
    product = latent * scale
    rounded = rne_shift(product, shift)
    if is_tie(product, shift):
        counts["dequantizer tie"] += 1
    if rounded > 127:
        counts["dequantizer saturates high"] += 1
    if rounded < -128:
        counts["dequantizer saturates low"] += 1
    return sat8(rounded)


# input stream packets

def packet_length(kind, bottom=False, right=False):
    rows = TILE_SIDE if bottom else BANK_SIDE
    cols = TILE_SIDE if right else BANK_SIDE
    return {KIND_WEIGHTS: 2 * WEIGHT_WORDS, KIND_PARAMS: 2 * TILES, KIND_SCALES: 8,
            KIND_FEATURES: 4 * rows * cols, KIND_LATENTS: 8 * rows * cols}[kind]


def header(kind, length, bottom=False, right=False):
    return kind | (int(bottom) << 8) | (int(right) << 9) | (length << 16)


def packet(kind, data_beats, bottom=False, right=False):
    """Beats (tdata, tuser, tlast) of one packet, header first."""
    assert len(data_beats) == packet_length(kind, bottom, right)
    beats = [(header(kind, len(data_beats), bottom, right), 1, 0)]
    beats += [(data, 0, 0) for data in data_beats]
    beats[-1] = (beats[-1][0], beats[-1][1], 1)
    return beats


def weights_packet(image):
    data = []
    for word in image:
        data += [word & MASK128, word >> 128]
    return packet(KIND_WEIGHTS, data)


def params_packet(layer):
    data = []
    for tile in range(TILES):
        record = 0
        for lane in range(LANES):
            co = LANES * tile + lane
            field = (layer.beta[co] | (layer.m1[co] << 16) | (layer.s1[co] << 24)
                     | (layer.s2[co] << 29))
            record |= field << (36 * lane)
        data += [record & MASK128, record >> 128]
    return packet(KIND_PARAMS, data)


def scales_packet(scale, shift):
    data = []
    for q in range(8):
        beat = 0
        for k in range(8):
            c = 8 * q + k
            beat |= (scale[c] | (shift[c] << 8)) << (16 * k)
        data.append(beat)
    return packet(KIND_SCALES, data)


def pixel_packet(kind, pixels, bottom, right):
    """FEATURES (INT8, 16 channels a beat) or LATENTS (INT16, 8 channels a beat)."""
    rows = TILE_SIDE if bottom else BANK_SIDE
    cols = TILE_SIDE if right else BANK_SIDE
    per_beat = 16 if kind == KIND_FEATURES else 8
    width = 128 // per_beat
    data = []
    for i in range(rows):
        for j in range(cols):
            for q in range(CHANNELS // per_beat):
                beat = 0
                for k in range(per_beat):
                    value = int(pixels[per_beat * q + k][i][j]) & ((1 << width) - 1)
                    beat |= value << (width * k)
                data.append(beat)
    return packet(kind, data, bottom, right)


def dequant_tile(latents, scale, shift, bottom, right, counts=None):
    """INT8 bank contents from INT16 latents; halo pixels that are not sent stay zero."""
    if counts is None:
        counts = Counter()
    rows = TILE_SIDE if bottom else BANK_SIDE
    cols = TILE_SIDE if right else BANK_SIDE
    pixels = np.zeros((CHANNELS, BANK_SIDE, BANK_SIDE), dtype=np.int64)
    for c in range(CHANNELS):
        for i in range(rows):
            for j in range(cols):
                pixels[c, i, j] = count_dequant(int(latents[c][i][j]), scale[c], shift[c], counts)
    return pixels


# decoding (the inverse of the packet builders, used to check generated vectors)

def split_packets(beats):
    packets = []
    current = None
    for data, user, last in beats:
        if current is None:
            assert user & 1, "packet without a header beat"
            kind = data & 0xFF
            length = (data >> 16) & 0xFFFF
            current = {"kind": kind, "bottom": (data >> 8) & 1, "right": (data >> 9) & 1,
                       "length": length, "data": []}
        else:
            current["data"].append(data)
        if last:
            assert len(current["data"]) == current["length"]
            assert current["length"] == packet_length(current["kind"], current["bottom"],
                                                      current["right"])
            packets.append(current)
            current = None
    assert current is None, "stream ends inside a packet"
    return packets


def decode_weights(data, cin_per_tile):
    image = [data[2 * a] | (data[2 * a + 1] << 128) for a in range(WEIGHT_WORDS)]
    weights = np.zeros((CHANNELS, CHANNELS, 3, 3), dtype=np.int64)
    gamma = np.zeros((CHANNELS, CHANNELS), dtype=np.int64)
    for tap in range(9):
        ky, kx = divmod(tap, 3)
        for group, (first, count) in enumerate(groups(cin_per_tile)):
            matrix = pass_weights(image, conv_pass_words(tap, group, cin_per_tile), count,
                                  cin_per_tile)
            weights[:, first:first + count, ky, kx] = matrix.T
    for group, (first, count) in enumerate(groups(cin_per_tile)):
        matrix = pass_weights(image, gamma_words(group, cin_per_tile), count, cin_per_tile)
        gamma[:, first:first + count] = matrix.T
    return weights, gamma


def decode_params(data):
    fields = {"beta": [], "m1": [], "s1": [], "s2": []}
    for tile in range(TILES):
        record = data[2 * tile] | (data[2 * tile + 1] << 128)
        for lane in range(LANES):
            field = (record >> (36 * lane)) & ((1 << 36) - 1)
            fields["beta"].append(field & 0xFFFF)
            fields["m1"].append((field >> 16) & 0xFF)
            fields["s1"].append((field >> 24) & 0x1F)
            fields["s2"].append((field >> 29) & 0x1F)
    return fields


def decode_scales(data):
    scale = []
    shift = []
    for q in range(8):
        for k in range(8):
            field = (data[q] >> (16 * k)) & 0xFFFF
            scale.append(field & 0xFF)
            shift.append((field >> 8) & 0x1F)
    return scale, shift


def decode_pixels(item):
    kind = item["kind"]
    rows = TILE_SIDE if item["bottom"] else BANK_SIDE
    cols = TILE_SIDE if item["right"] else BANK_SIDE
    per_beat = 16 if kind == KIND_FEATURES else 8
    width = 128 // per_beat
    pixels = np.zeros((CHANNELS, BANK_SIDE, BANK_SIDE), dtype=np.int64)
    beat = iter(item["data"])
    for i in range(rows):
        for j in range(cols):
            for q in range(CHANNELS // per_beat):
                data = next(beat)
                for k in range(per_beat):
                    value = (data >> (width * k)) & ((1 << width) - 1)
                    if value >> (width - 1):
                        value -= 1 << width
                    pixels[per_beat * q + k, i, j] = value
    return pixels


# hex lines

def input_line(beat):
    data, user, last = beat
    return f"{(last << 132) | (user << 128) | data:034x}"


def output_line(beat):
    data, user, last = beat
    return f"{(last << 130) | (user << 128) | data:033x}"


def parse_input_line(line):
    value = int(line, 16)
    return value & MASK128, (value >> 128) & 0xF, (value >> 132) & 1


def parse_output_line(line):
    value = int(line, 16)
    return value & MASK128, (value >> 128) & 0x3, (value >> 130) & 1


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.lstrip().startswith("//")]
