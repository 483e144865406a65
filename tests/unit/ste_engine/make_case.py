#!/usr/bin/env python3
"""Stimulus and expected output beats for the ste_engine unit bench.

Writes in.hex, out.hex and info.hex in the format of tests/cases/ (one beat a line), for one
weight set and one or more FEATURES tiles, with the reference computed here from the arithmetic
of the interface specification.
"""

import argparse
import os
import random


def rne_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat8(value):
    return max(-128, min(127, value))


def isqrt(value):
    root = int(value ** 0.5)
    while root * root > value:
        root -= 1
    while (root + 1) * (root + 1) <= value:
        root += 1
    return root


def square_root(n):
    if n <= 0:
        return True, 0, 0
    exponent = (n.bit_length() - 1) // 2
    scaled = n * 4 ** (10 - exponent)
    root = isqrt(scaled)
    mantissa = root >> 2
    guard = (root >> 1) & 1
    sticky = (root & 1) | (root * root != scaled)
    if guard and (sticky or mantissa & 1):
        mantissa += 1
    if mantissa == 512:
        mantissa = 256
        exponent += 1
    return False, mantissa, exponent


def layer(weights, params, gamma, pixels, bottom, right):
    """Output feature map y[co][y][x] of one layer-tile."""
    def act(ci, i, j):
        if (i == 16 and bottom) or (j == 16 and right):
            return 0
        return pixels[i][j][ci]

    x_map = [[[0] * 32 for _ in range(32)] for _ in range(64)]
    for out_y in range(32):
        for out_x in range(32):
            taps = []
            for ky in range(3):
                if (out_y + 1 - ky) % 2:
                    continue
                i = (out_y + 1 - ky) // 2
                if not 0 <= i <= 16:
                    continue
                for kx in range(3):
                    if (out_x + 1 - kx) % 2:
                        continue
                    j = (out_x + 1 - kx) // 2
                    if 0 <= j <= 16:
                        taps.append((ky, kx, i, j))
            column = [[act(ci, i, j) for ci in range(64)] for (_, _, i, j) in taps]
            for co in range(64):
                acc = 0
                for (ky, kx, _, _), vector in zip(taps, column):
                    row = weights[co]
                    for ci in range(64):
                        acc += vector[ci] * row[ci][ky][kx]
                beta, m1, s1, s2 = params[co]
                x_map[co][out_y][out_x] = sat8(rne_shift(acc * m1, s1))

    y_map = [[[0] * 32 for _ in range(32)] for _ in range(64)]
    for out_y in range(32):
        for out_x in range(32):
            squares = [min(127, rne_shift(x_map[c][out_y][out_x] ** 2, 7)) for c in range(64)]
            for co in range(64):
                beta, m1, s1, s2 = params[co]
                n = beta + sum(gamma[co][c] * squares[c] for c in range(64))
                zero, mantissa, exponent = square_root(n)
                x = x_map[co][out_y][out_x]
                y_map[co][out_y][out_x] = 0 if zero else sat8(rne_shift(x * mantissa * 2 ** exponent, s2 + 8))
    return y_map


def weight_words(weights, gamma, cin):
    groups = (64 + cin - 1) // cin
    words = [0] * 1280

    def put(base, records, size):
        packed = 0
        for t, record in enumerate(records):
            packed |= record << (t * 32 * size)
        for k in range(2 * size):
            words[base + k] = (packed >> (256 * k)) & ((1 << 256) - 1)

    for ky in range(3):
        for kx in range(3):
            tap = 3 * ky + kx
            for g in range(groups):
                size = min(cin, 64 - g * cin)
                records = []
                for t in range(16):
                    record = 0
                    for k in range(size):
                        for lane in range(4):
                            value = weights[4 * t + lane][g * cin + k][ky][kx] & 0xFF
                            record |= value << ((4 * k + lane) * 8)
                    records.append(record)
                put(tap * 128 + 2 * g * cin, records, size)
    for g in range(groups):
        size = min(cin, 64 - g * cin)
        records = []
        for t in range(16):
            record = 0
            for k in range(size):
                for lane in range(4):
                    record |= (gamma[4 * t + lane][g * cin + k] & 0xFF) << ((4 * k + lane) * 8)
            records.append(record)
        put(1152 + 2 * g * cin, records, size)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cin", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    weights = [[[[rng.randint(-40, 40) for _ in range(3)] for _ in range(3)] for _ in range(64)]
               for _ in range(64)]
    gamma = [[rng.randint(0, 127) for _ in range(64)] for _ in range(64)]
    params = []
    for co in range(64):
        params.append((rng.randint(0, 65535), rng.randint(1, 255), rng.randint(20, 22), rng.randint(2, 5)))
    # a few corners: zero gamma and beta for one channel, and saturation on another
    gamma[5] = [0] * 64
    params[5] = (0, params[5][1], params[5][2], params[5][3])
    params[9] = (params[9][0], 255, 8, 0)

    beats = []

    def packet(kind, data_beats, bottom=0, right=0):
        header = kind | (bottom << 8) | (right << 9) | (len(data_beats) << 16)
        beats.append((0, 1, header))
        for index, data in enumerate(data_beats):
            beats.append((int(index == len(data_beats) - 1), 0, data))

    words = weight_words(weights, gamma, args.cin)
    weight_beats = []
    for word in words:
        weight_beats.append(word & ((1 << 128) - 1))
        weight_beats.append(word >> 128)
    packet(1, weight_beats)

    param_beats = []
    for t in range(16):
        record = 0
        for lane in range(4):
            beta, m1, s1, s2 = params[4 * t + lane]
            record |= (beta | (m1 << 16) | (s1 << 24) | (s2 << 29)) << (36 * lane)
        param_beats.append(record & ((1 << 128) - 1))
        param_beats.append(record >> 128)
    packet(2, param_beats)

    expected = []
    before_start = None
    for tile in range(args.tiles):
        bottom = tile % 2
        right = (tile // 2) % 2 if args.tiles > 2 else tile % 2
        rows = 16 if bottom else 17
        columns = 16 if right else 17
        pixels = [[[rng.randint(-128, 127) for _ in range(64)] for _ in range(17)] for _ in range(17)]
        feature_beats = []
        for i in range(rows):
            for j in range(columns):
                for q in range(4):
                    data = 0
                    for k in range(16):
                        data |= (pixels[i][j][16 * q + k] & 0xFF) << (8 * k)
                    feature_beats.append(data)
        packet(4, feature_beats, bottom, right)
        if before_start is None:
            before_start = len(beats)
        y_map = layer(weights, params, gamma, pixels, bottom, right)
        for block in range(64):
            m, py, px = block >> 2, (block >> 1) & 1, block & 1
            for n in range(16):
                for q in range(4):
                    data = 0
                    for k in range(16):
                        data |= (y_map[16 * q + k][2 * m + py][2 * n + px] & 0xFF) << (8 * k)
                    last = int(n == 15 and q == 3)
                    expected.append((last, (py << 1) | px, data))

    os.makedirs(args.out, exist_ok=True)
    generator = f"// tests/unit/ste_engine/make_case.py --cin {args.cin} --seed {args.seed} --tiles {args.tiles}\n"
    with open(os.path.join(args.out, "in.hex"), "w") as handle:
        handle.write(generator)
        for last, user, data in beats:
            handle.write(f"{(last << 132) | (user << 128) | data:034x}\n")
    with open(os.path.join(args.out, "out.hex"), "w") as handle:
        handle.write(generator)
        for last, user, data in expected:
            handle.write(f"{(last << 130) | (user << 128) | data:033x}\n")
    with open(os.path.join(args.out, "info.hex"), "w") as handle:
        handle.write(generator)
        for value in (len(beats), len(expected), args.tiles, before_start, args.cin):
            handle.write(f"{value:08x}\n")


if __name__ == "__main__":
    main()
