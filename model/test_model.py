"""Checks of the reference model against exact arithmetic and of the generated vectors."""

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402
import ste_model as model  # noqa: E402

CASE_ROOT = os.path.join(HERE, "..", "tests", "cases")


def exact_round(value):
    # round() of a Fraction rounds half to even
    return round(value)


def edge_values():
    values = set()
    for bits in range(0, 40):
        for offset in (-1, 0, 1):
            values.add((1 << bits) + offset)
            values.add(-(1 << bits) + offset)
    rng = random.Random(7)
    values.update(rng.randrange(-(1 << 34), 1 << 34) for _ in range(3000))
    return sorted(values)


# rounding and narrowing

def test_rne_shift_matches_fractions():
    for shift in range(0, 40):
        for value in edge_values():
            assert model.rne_shift(value, shift) == exact_round(Fraction(value, 1 << shift)), \
                (value, shift)


def test_rne_shift_ties_go_to_even():
    for shift in range(1, 12):
        for quotient in range(-20, 20):
            value = (quotient << shift) + (1 << (shift - 1))
            expected = quotient if quotient % 2 == 0 else quotient + 1
            assert model.rne_shift(value, shift) == expected
            assert model.is_tie(value, shift)


def test_narrowing_steps_match_fractions():
    rng = random.Random(11)
    for _ in range(20000):
        latent = rng.randrange(-32768, 32768)
        scale = rng.randrange(0, 256)
        shift = rng.randrange(0, 32)
        expected = max(-128, min(127, exact_round(Fraction(latent * scale, 1 << shift))))
        assert model.dequant(latent, scale, shift) == expected

        acc = rng.randrange(-(1 << 25), 1 << 25)
        m1 = rng.randrange(0, 256)
        s1 = rng.randrange(0, 32)
        expected = max(-128, min(127, exact_round(Fraction(acc * m1, 1 << s1))))
        assert model.requant(acc, m1, s1) == expected

    for x in range(-128, 128):
        assert model.square(x) == min(127, exact_round(Fraction(x * x, 128)))
    assert model.square(-128) == 127


# square root and normalizer output

def exact_root(n):
    """sqrt(n) rounded half to even to 9 significant bits, as a Fraction, by bisection."""
    e = 0
    while 4 ** (e + 1) <= n:
        e += 1
    unit = Fraction(2) ** (e - 8)

    low, high = 256, 512
    while high - low > 1:
        middle = (low + high) // 2
        if (middle * unit) ** 2 <= n:
            low = middle
        else:
            high = middle

    midpoint = (Fraction(2 * low + 1, 2) * unit) ** 2
    if n > midpoint or (n == midpoint and low % 2 == 1):
        low += 1
    return low * unit


def root_values():
    values = set(range(1, 70000))
    for k in range(256, 1450):
        values.update({k * k - 1, k * k, k * k + 1, k * k // 4, 4 * k * k})
    for e in range(0, 11):
        values.update({4 ** e, 4 ** (e + 1) - 1, 4 ** (e + 1) - 2})
    rng = random.Random(13)
    values.update(rng.randrange(1, 1 << 21) for _ in range(30000))
    return sorted(v for v in values if 0 < v < (1 << 22))


def test_sqrt_matches_exact_rounding():
    for n in root_values():
        zero, mantissa, e = model.sqrt_norm(n)
        assert zero == 0
        assert 256 <= mantissa <= 511 and 0 <= e <= 11, n
        assert Fraction(mantissa) * Fraction(2) ** (e - 8) == exact_root(n), n


def test_sqrt_bounds_by_isqrt():
    for n in root_values()[::7]:
        _, mantissa, e = model.sqrt_norm(n)
        root = math.isqrt(n)
        value = Fraction(mantissa) * Fraction(2) ** (e - 8)
        assert value * 512 >= root * 511 and value * 511 <= (root + 1) * 512, n


def test_sqrt_zero_flag():
    for n in (0, -1, -7, -(1 << 20)):
        assert model.sqrt_norm(n) == (1, 0, 0)
        assert model.norm_output(100, *model.sqrt_norm(n), 0) == 0


def test_norm_output_matches_fractions():
    rng = random.Random(17)
    for _ in range(20000):
        n = rng.randrange(1, 1 << 21)
        x = rng.randrange(-128, 128)
        s2 = rng.randrange(0, 32)
        zero, mantissa, e = model.sqrt_norm(n)
        root = Fraction(mantissa) * Fraction(2) ** (e - 8)
        expected = max(-128, min(127, exact_round(x * root / (1 << s2))))
        assert model.norm_output(x, zero, mantissa, e, s2) == expected


# convolution and norm sums

def naive_point(pixels, weights, co, y, x):
    total = 0
    for i in range(model.BANK_SIDE):
        for j in range(model.BANK_SIDE):
            for ky in range(3):
                for kx in range(3):
                    if 2 * i - 1 + ky == y and 2 * j - 1 + kx == x:
                        total += int(np.dot(pixels[:, i, j], weights[co, :, ky, kx]))
    return total


@pytest.fixture(scope="module")
def small_layer():
    rng = random.Random(19)
    pixels = gen_cases.random_pixels(rng, 40)
    layer = gen_cases.fitted_layer(rng, [pixels], False, False)
    return pixels, layer


def test_direct_convolution_matches_definition(small_layer):
    pixels, layer = small_layer
    acc = model.conv_direct(pixels, layer.weights)
    rng = random.Random(23)
    points = [(0, 0), (0, 31), (31, 0), (31, 31), (1, 1), (30, 17)]
    points += [(rng.randrange(32), rng.randrange(32)) for _ in range(10)]
    for y, x in points:
        co = rng.randrange(model.CHANNELS)
        assert acc[co, y, x] == naive_point(pixels, layer.weights, co, y, x)


@pytest.mark.parametrize("cin_per_tile", [6, 7, 8])
@pytest.mark.parametrize("bottom,right", [(False, False), (True, True), (True, False)])
def test_schedule_matches_direct(small_layer, cin_per_tile, bottom, right):
    pixels, layer = small_layer
    _, trace = model.run_layer(pixels, layer, cin_per_tile, bottom, right)
    direct = model.conv_direct(model.halo_applied(pixels, bottom, right), layer.weights)
    assert np.array_equal(trace["acc"], direct)
    assert np.array_equal(trace["n"], model.norm_direct(trace["s"], layer))


def test_halo_reads_zero_at_edges(small_layer):
    pixels, layer = small_layer
    macros = model.bank_image(pixels, model.TILE_SIDE, model.TILE_SIDE)
    assert model.bank_read_group(macros, 16, 3, 0, 8, True, True) == [0] * 8
    assert model.bank_read_group(macros, 3, 16, 28, 7, True, True) == [0] * 7
    with pytest.raises(AssertionError):
        model.bank_read_group(macros, 16, 3, 0, 8, False, False)


def test_output_order_and_phases(small_layer):
    pixels, layer = small_layer
    beats, trace = model.run_layer(pixels, layer, 8, False, False)
    for index, (data, user, last) in enumerate(beats):
        block, within = divmod(index, 64)
        n, q = divmod(within, 4)
        y, x = model.block_pixel(block, n)
        assert user == block & 3
        assert last == (within == 63)
        for k in range(16):
            byte = (data >> (8 * k)) & 0xFF
            assert byte == int(trace["y"][16 * q + k, y, x]) & 0xFF


# memory maps and cycle count

@pytest.mark.parametrize("cin_per_tile", [6, 7, 8])
def test_weight_map_fits(cin_per_tile):
    rows = model.weight_map(cin_per_tile)
    assert max(row[4] for row in rows) == model.WEIGHT_WORDS - 1
    assert model.weight_words_used(cin_per_tile) == model.WEIGHT_WORDS
    for _, _, group, first, last in rows:
        count = model.groups(cin_per_tile)[group][1]
        assert (last - first + 1) * 256 == model.TILES * 32 * count


def test_bank_map_fits():
    seen = set()
    for i in range(model.BANK_SIDE):
        for j in range(model.BANK_SIDE):
            locations = [model.bank_location(i, j, half) for half in range(2)]
            assert locations[0][0] != locations[1][0]
            seen.update(locations)
    assert len(seen) == model.bank_words_used() == 578
    assert max(address for _, address in seen) < model.MACRO_WORDS
    assert len(seen) <= model.BANK_WORDS


@pytest.mark.parametrize("cin_per_tile,cycles", [(8, 26_854), (7, 33_510), (6, 36_838)])
def test_cycle_count(cin_per_tile, cycles):
    assert model.schedule_cycles(cin_per_tile) == cycles
    assert cycles < model.cycle_bound(cin_per_tile)


# generated vectors

def read_case(name):
    folder = os.path.join(CASE_ROOT, name)
    result = {}
    for part in ("in", "out", "info"):
        path = os.path.join(folder, part + ".hex")
        with open(path) as handle:
            assert handle.readline().startswith(f"// {gen_cases.GENERATOR} case {name} seed")
        result[part] = model.read_hex(path)
    return result


@pytest.mark.parametrize("name", gen_cases.CASES)
def test_vectors_decode_to_the_model(name):
    files = read_case(name)
    case = gen_cases.build_case(name)
    info = [int(word, 16) for word in files["info"]]
    assert info == [len(files["in"]), len(files["out"]), case["tiles"], case["before_start"],
                    case["n"]]
    cin_per_tile = info[4]

    # input stream back to tensors
    beats = [model.parse_input_line(line) for line in files["in"]]
    packets = model.split_packets(beats)
    layer = case["layer"]
    fields = None
    weights = gamma = None
    tiles = []
    sent = 0
    for item in packets:
        sent += item["length"] + 1
        if item["kind"] == model.KIND_WEIGHTS:
            weights, gamma = model.decode_weights(item["data"], cin_per_tile)
        elif item["kind"] == model.KIND_PARAMS:
            fields = model.decode_params(item["data"])
        elif item["kind"] == model.KIND_SCALES:
            scale, shift = model.decode_scales(item["data"])
        else:
            if not tiles:
                assert sent == info[3]
            pixels = model.decode_pixels(item)
            if item["kind"] == model.KIND_LATENTS:
                pixels = model.dequant_tile(pixels, scale, shift, item["bottom"], item["right"])
            tiles.append((pixels, bool(item["bottom"]), bool(item["right"])))
    assert len(tiles) == info[2]

    assert np.array_equal(weights, layer.weights)
    assert np.array_equal(gamma, layer.gamma)
    assert fields == {"beta": layer.beta, "m1": layer.m1, "s1": layer.s1, "s2": layer.s2}
    for (pixels, bottom, right), (expected, expected_bottom, expected_right) in zip(
            tiles, case["runs"]):
        assert (bottom, right) == (expected_bottom, expected_right)
        rows = model.TILE_SIDE if bottom else model.BANK_SIDE
        cols = model.TILE_SIDE if right else model.BANK_SIDE
        assert np.array_equal(pixels[:, :rows, :cols], np.asarray(expected)[:, :rows, :cols])

    # decoded tensors through the model give the expected output file
    decoded = model.Layer(weights, gamma, fields["beta"], fields["m1"], fields["s1"],
                          fields["s2"])
    output = []
    for pixels, bottom, right in tiles:
        output += model.run_layer(pixels, decoded, cin_per_tile, bottom, right)[0]
    assert [model.output_line(beat) for beat in output] == files["out"]


def test_corners_case_reaches_every_corner():
    case = gen_cases.build_case("corners")
    for label in gen_cases.REQUIRED_CORNERS:
        assert case["counts"][label] > 0, label
    layer = case["layer"]
    hits = gen_cases.round_up_channels(case["traces"][0]["acc"], layer.m1, layer.s1)
    assert set(gen_cases.ROUND_UP_127) <= hits
    for label, lanes in gen_cases.small_root_lanes(case["traces"][0], layer).items():
        assert lanes == set(range(model.LANES)), label


def test_workload_m1_bits_take_both_values_in_every_lane():
    case = gen_cases.build_case("workload")
    assert gen_cases.m1_bits_missing(case["layer"].m1) == []
