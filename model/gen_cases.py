#!/usr/bin/env python3
"""Writes the engine testbench's vectors into tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ste_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
# CIN_PER_TILE of the built design (rtl/ste_pkg.sv), chosen from the first synthesis
BUILT_CIN_PER_TILE = 6

CASES = ["workload", "latent_edge", "corners", "n6", "n7", "n8"]
SEEDS = {"workload": 1101, "latent_edge": 1202, "corners": 1303, "n6": 1404, "n7": 1404,
         "n8": 1404}

# corner channels of the corners case
SMALL_INPUTS = (0, 1)
HIGH_GAIN = range(0, 32)
RAW_ACC = 60
HALF_ACC = 61
TINY_GAIN = 62
ZERO_M1 = 63
BETA_ZERO = range(40, 44)
ZERO_GAMMA_BETA = {44: 0, 45: 4090, 46: 65535, 47: 1}
TIE_EVEN = 48
TIE_ODD = 49
CARRY = 50
OUTPUT_SATURATE = 51
NEGATIVE_GAMMA = 52
# one channel per lane whose n falls in 2 to 63 and 128 to 191, from beta = 2 and one gamma term
SMALL_ROOT = range(53, 57)
SMALL_ROOT_SOURCE = 32
# channels whose gain is set so that some x rounds up from a quotient of exactly 127
ROUND_UP_127 = range(0, 60)

# every one of these must occur in the corners case
REQUIRED_CORNERS = [
    "requant saturates high", "requant saturates low", "requant tie", "x = -128",
    "squarer clamp at x = -128", "squarer tie", "n = 0, beta = 0 and small x",
    "n = 0, beta = 0 and small nonzero x", "n = 0, zero gamma row", "n < 0", "sqrt carry (M = 512)", "sqrt tie, rounds up",
    "sqrt tie, rounds down", "norm output saturates high", "norm output saturates low",
    "norm output tie", "requant rounds 127 up", "sqrt of n in 2 to 63, not a power of 4",
    "sqrt of n in 128 to 191",
]


def gauss_int(rng, sigma, low, high):
    return max(low, min(high, round(rng.gauss(0.0, sigma))))


def random_pixels(rng, sigma):
    return np.array([[[gauss_int(rng, sigma, -128, 127) for _ in range(model.BANK_SIDE)]
                      for _ in range(model.BANK_SIDE)] for _ in range(model.CHANNELS)],
                    dtype=np.int64)


def random_weights(rng, sigma):
    return np.array([[[[gauss_int(rng, sigma, -128, 127) for _ in range(3)] for _ in range(3)]
                      for _ in range(model.CHANNELS)] for _ in range(model.CHANNELS)],
                    dtype=np.int64)


def random_gamma(rng):
    gamma = np.array([[rng.randrange(0, 24) for _ in range(model.CHANNELS)]
                      for _ in range(model.CHANNELS)], dtype=np.int64)
    for c in range(model.CHANNELS):
        gamma[c, c] = rng.randrange(64, 128)
    return gamma


def rms(values):
    return math.sqrt(float(np.mean(np.square(values.astype(np.float64))))) or 1.0


def fit_requant(rng, acc, target, lowest_gain=128):
    """m1 and s1 per channel so that x has about the target rms."""
    m1 = []
    s1 = []
    for co in range(model.CHANNELS):
        gain = rng.randrange(lowest_gain, 256)
        shift = round(math.log2(rms(acc[co]) * gain / target))
        m1.append(gain)
        s1.append(max(0, min(31, shift)))
    return m1, s1


def fit_normalizer(x, norm_sum, target):
    """s2 per channel so that y has about the target rms."""
    s2 = []
    for co in range(model.CHANNELS):
        root = math.sqrt(max(1.0, float(np.median(norm_sum[co]))))
        shift = round(math.log2(rms(x[co]) * root / target))
        s2.append(max(0, min(31, shift)))
    return s2


def reach_round_up(acc, gain, shift):
    """m1 and s1 close to gain / 2^shift for which some acc * m1 / 2^s1 lies in [127.5, 128)."""
    values = sorted({int(v) for v in acc.ravel() if v > 0})
    best = None
    for s in range(max(1, shift - 2), min(31, shift + 2) + 1):
        for value in values:
            candidate = -(-(255 << (s - 1)) // value)
            if candidate > 255 or value * candidate >= 128 << s:
                continue
            distance = abs(math.log2(candidate) - s - math.log2(gain) + shift)
            if best is None or distance < best[0]:
                best = (distance, candidate, s)
    if best is None:
        raise RuntimeError("no gain puts a sum at 127.5 to 128")
    return best[1], best[2]


def round_up_channels(acc, m1, s1):
    """Output channels in which some x rounds up from a quotient of exactly 127."""
    hits = set()
    for co in range(model.CHANNELS):
        for value in acc[co].ravel():
            product = int(value) * m1[co]
            if s1[co] > 0 and product >> s1[co] == 127 and model.rne_shift(product, s1[co]) == 128:
                hits.add(co)
                break
    return hits


def small_root_lanes(trace, layer):
    """Lanes in which a nonzero x meets n in 2 to 63 (unsaturated y) and n in 128 to 191."""
    hits = {"2 to 63": set(), "128 to 191": set()}
    for co in range(model.CHANNELS):
        lane = co % model.LANES
        for x, n in zip(trace["x"][co].ravel(), trace["n"][co].ravel()):
            x, n = int(x), int(n)
            if x == 0:
                continue
            if 128 <= n < 192:
                hits["128 to 191"].add(lane)
            elif 0 < n < 64 and n not in (1, 4, 16):
                _, mantissa, e = model.sqrt_norm(n)
                if -128 <= model.rne_shift((x * mantissa) << e, layer.s2[co] + 8) <= 127:
                    hits["2 to 63"].add(lane)
    return hits


def m1_bits_missing(m1):
    """Lane, bit and value of every m1 bit that no tile's lane holds at that value."""
    missing = []
    for lane in range(model.LANES):
        gains = m1[lane::model.LANES]
        for bit in range(8):
            for value in (0, 1):
                if all((gain >> bit) & 1 != value for gain in gains):
                    missing.append((lane, bit, value))
    return missing


def requant_tensor(acc, m1, s1):
    x = np.zeros_like(acc)
    for co in range(model.CHANNELS):
        x[co] = np.vectorize(lambda v: model.requant(int(v), m1[co], s1[co]))(acc[co])
    return x


def fitted_layer(rng, tiles, bottom, right, x_target=40, y_target=45):
    """Random layer with m1, s1 and s2 fitted to the first input tile."""
    weights = random_weights(rng, 24)
    gamma = random_gamma(rng)
    beta = [rng.randrange(256, 20000) for _ in range(model.CHANNELS)]
    acc = model.conv_direct(model.halo_applied(tiles[0], bottom, right), weights)
    # Gains from 16 up leave every m1 bit at 0 in some lane, so a parameter bit that is
    # disturbed by a core reset changes the checked layer-tile that follows it.
    m1, s1 = fit_requant(rng, acc, x_target, lowest_gain=16)
    x = requant_tensor(acc, m1, s1)
    squares = np.vectorize(model.square)(x)
    norm_sum = np.array(beta)[:, None, None] + np.einsum("oc,cyx->oyx", gamma, squares)
    s2 = fit_normalizer(x, norm_sum, y_target)
    return model.Layer(weights, gamma, beta, m1, s1, s2)


# cases

def case_workload(rng):
    tiles = [random_pixels(rng, 40), random_pixels(rng, 40)]
    layer = fitted_layer(rng, tiles, False, False)
    image = model.weight_image(layer.weights, layer.gamma, BUILT_CIN_PER_TILE)
    scale = [rng.randrange(1, 256) for _ in range(model.CHANNELS)]
    shift = [rng.randrange(0, 32) for _ in range(model.CHANNELS)]
    setup = (model.weights_packet(image) + model.params_packet(layer)
             + model.scales_packet(scale, shift))
    first = model.pixel_packet(model.KIND_FEATURES, tiles[0], False, False)
    second = model.pixel_packet(model.KIND_FEATURES, tiles[1], False, False)
    runs = [(tiles[0], False, False), (tiles[1], False, False)]
    return {"input": setup + first + second, "before_start": len(setup) + len(first),
            "tiles": 2, "n": BUILT_CIN_PER_TILE, "layer": layer, "runs": runs}


def case_latent_edge(rng):
    latents = np.array([[[gauss_int(rng, 600, -32768, 32767) for _ in range(model.BANK_SIDE)]
                         for _ in range(model.BANK_SIDE)] for _ in range(model.CHANNELS)],
                       dtype=np.int64)
    latents[3, 0, 0] = -32768
    latents[3, 0, 1] = 32767
    latents[5, 15, 15] = 32767
    scale = [rng.randrange(64, 256) for _ in range(model.CHANNELS)]
    scale[7] = 0
    scale[8] = 255
    shift = [max(0, min(31, round(math.log2(600 * q / 40)))) if q else 0 for q in scale]
    shift[9] = 0
    shift[10] = 31

    counts = Counter()
    pixels = model.dequant_tile(latents, scale, shift, True, True, counts)
    layer = fitted_layer(rng, [pixels], True, True)
    image = model.weight_image(layer.weights, layer.gamma, BUILT_CIN_PER_TILE)
    stream = (model.scales_packet(scale, shift) + model.weights_packet(image)
              + model.params_packet(layer)
              + model.pixel_packet(model.KIND_LATENTS, latents, True, True))
    return {"input": stream, "before_start": len(stream), "tiles": 1, "n": BUILT_CIN_PER_TILE,
            "layer": layer,
            "runs": [(pixels, True, True)], "counts": counts, "latents": latents,
            "scale": scale, "shift": shift}


def case_parameter(rng, cin_per_tile):
    pixels = random_pixels(rng, 40)
    layer = fitted_layer(rng, [pixels], False, True)
    image = model.weight_image(layer.weights, layer.gamma, cin_per_tile)
    scale = [rng.randrange(1, 256) for _ in range(model.CHANNELS)]
    shift = [rng.randrange(0, 32) for _ in range(model.CHANNELS)]
    stream = (model.weights_packet(image) + model.params_packet(layer)
              + model.scales_packet(scale, shift)
              + model.pixel_packet(model.KIND_FEATURES, pixels, False, True))
    return {"input": stream, "before_start": len(stream), "tiles": 1, "n": cin_per_tile,
            "layer": layer, "runs": [(pixels, False, True)]}


def pick_norm_target(sums, low, high, gamma_limit=127):
    """Pixel, gamma value and beta that put n = beta + gamma * sums[pixel] into [low, high]."""
    for pixel in np.argsort(-sums.ravel()):
        total = int(sums.ravel()[pixel])
        if total == 0:
            break
        for value in range(gamma_limit, 0, -1):
            base = value * total
            if base <= high and base + 0xFFFF >= low:
                return int(pixel), value, max(0, low - base)
    raise RuntimeError(f"no pixel reaches n in [{low}, {high}]")


def odd_square_target(sums, gamma_value, round_up):
    """An n = k * k with k odd in 513..1023, so that the root is an exact tie at e = 9."""
    for pixel in np.argsort(-sums.ravel()):
        base = gamma_value * int(sums.ravel()[pixel])
        for k in range(1023, 512, -2):
            # the truncated mantissa is (k - 1) / 2, odd for k = 3 mod 4
            if ((k - 1) // 2) % 2 != int(round_up):
                continue
            if base <= k * k <= base + 0xFFFF:
                return int(pixel), k * k - base
    raise RuntimeError("no pixel reaches an exact sqrt tie")


def case_corners(rng):
    bottom, right = True, False
    pixels = random_pixels(rng, 40)
    weights = random_weights(rng, 24)

    # small activations on two input channels with small centre weights
    for c in SMALL_INPUTS:
        for co in range(model.CHANNELS):
            weights[co, c, 1, 1] = rng.randrange(-4, 5)
    for i, j in [(2, 2), (5, 7), (13, 9)]:
        pixels[:, i, j] = 0
    for i, j in [(8, 3), (11, 12), (3, 14), (14, 5)]:
        pixels[:, i, j] = 0
        pixels[SMALL_INPUTS[0], i, j] = 1
        pixels[SMALL_INPUTS[1], i, j] = -1

    # requantizer corners
    acc = model.conv_direct(model.halo_applied(pixels, bottom, right), weights)
    m1, s1 = fit_requant(rng, acc, 40)
    for co in HIGH_GAIN:
        gain = rng.randrange(128, 256)
        m1[co] = gain
        s1[co] = max(0, round(math.log2(rms(acc[co]) * gain / 150)))
    for co in ROUND_UP_127:
        m1[co], s1[co] = reach_round_up(acc[co], m1[co], s1[co])
    m1[RAW_ACC], s1[RAW_ACC] = 1, 0
    m1[HALF_ACC], s1[HALF_ACC] = 1, 1
    m1[TINY_GAIN], s1[TINY_GAIN] = 255, 31
    m1[ZERO_M1], s1[ZERO_M1] = 0, 7
    x = requant_tensor(acc, m1, s1)
    squares = np.vectorize(model.square)(x)
    sums = squares.sum(axis=0)

    # norm corners
    gamma = random_gamma(rng)
    beta = [rng.randrange(256, 20000) for _ in range(model.CHANNELS)]
    for co in BETA_ZERO:
        beta[co] = 0
    for co, value in ZERO_GAMMA_BETA.items():
        gamma[co, :] = 0
        beta[co] = value
    for co, round_up in [(TIE_EVEN, False), (TIE_ODD, True)]:
        gamma[co, :] = 127
        _, beta[co] = odd_square_target(sums, 127, round_up)
    _, value, beta[CARRY] = pick_norm_target(sums, 261633, 262143)
    gamma[CARRY, :] = value
    gamma[NEGATIVE_GAMMA, :] = -128
    beta[NEGATIVE_GAMMA] = 100
    for co in SMALL_ROOT:
        gamma[co, :] = 0
        gamma[co, SMALL_ROOT_SOURCE] = 2
        beta[co] = 2

    norm_sum = np.array(beta)[:, None, None] + np.einsum("oc,cyx->oyx", gamma, squares)
    s2 = fit_normalizer(x, norm_sum, 45)
    for co in HIGH_GAIN:
        s2[co] = max(0, s2[co] - 1)
    s2[OUTPUT_SATURATE] = 0
    s2[TIE_EVEN] = 31
    for co in SMALL_ROOT:
        s2[co] = 0

    layer = model.Layer(weights, gamma, beta, m1, s1, s2)
    image = model.weight_image(weights, gamma, BUILT_CIN_PER_TILE)
    stream = (model.weights_packet(image) + model.params_packet(layer)
              + model.pixel_packet(model.KIND_FEATURES, pixels, bottom, right))
    return {"input": stream, "before_start": len(stream), "tiles": 1, "n": BUILT_CIN_PER_TILE,
            "layer": layer,
            "runs": [(pixels, bottom, right)]}


def build_case(name):
    rng = random.Random(SEEDS[name])
    if name == "workload":
        case = case_workload(rng)
    elif name == "latent_edge":
        case = case_latent_edge(rng)
    elif name == "corners":
        case = case_corners(rng)
    else:
        case = case_parameter(rng, int(name[1:]))
    case["name"] = name
    case["seed"] = SEEDS[name]

    counts = case.get("counts", Counter())
    output = []
    traces = []
    for pixels, bottom, right in case["runs"]:
        beats, trace = model.run_layer(pixels, case["layer"], case["n"], bottom, right, counts)
        output += beats
        traces.append(trace)
    case["output"] = output
    case["traces"] = traces
    case["counts"] = counts

    # n = 0 from beta = 0 where the pixel still has small x other than zero
    layer = case["layer"]
    for trace in traces:
        nonzero = np.abs(trace["x"]).max(axis=0) > 0
        for co in range(model.CHANNELS):
            if layer.beta[co] == 0 and layer.gamma[co].any():
                hits = (trace["n"][co] == 0) & nonzero
                counts["n = 0, beta = 0 and small nonzero x"] += int(np.count_nonzero(hits))
    return case


# files

def write_case(case, root):
    folder = os.path.join(root, case["name"])
    os.makedirs(folder, exist_ok=True)
    stamp = f"// {GENERATOR} case {case['name']} seed {case['seed']}"
    info = [len(case["input"]), len(case["output"]), case["tiles"], case["before_start"],
            case["n"]]
    files = {
        "in.hex": [model.input_line(beat) for beat in case["input"]],
        "out.hex": [model.output_line(beat) for beat in case["output"]],
        "info.hex": [f"{word:08x}" for word in info],
    }
    size = 0
    for name, lines in files.items():
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(stamp + "\n")
            handle.write("\n".join(lines) + "\n")
        size += os.path.getsize(path)
    return size


def spread(values):
    values = values.ravel()
    saturated = np.count_nonzero((values == 127) | (values == -128))
    return (f"min {int(values.min())} max {int(values.max())} rms {rms(values):.1f} "
            f"saturated {100.0 * saturated / values.size:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()

    for name in args.cases:
        case = build_case(name)
        size = write_case(case, args.out)
        print(f"{name}: N = {case['n']}, {len(case['input'])} input beats "
              f"({case['before_start']} before START), {len(case['output'])} output beats, "
              f"TILES = {case['tiles']}, {size} bytes")
        for index, trace in enumerate(case["traces"]):
            print(f"  layer-tile {index} x: {spread(trace['x'])}")
            print(f"  layer-tile {index} y: {spread(trace['y'])}")
        for label, count in sorted(case["counts"].items()):
            print(f"  {label}: {count}")
        if name == "corners":
            missing = [label for label in REQUIRED_CORNERS if not case["counts"][label]]
            layer = case["layer"]
            hits = round_up_channels(case["traces"][0]["acc"], layer.m1, layer.s1)
            missing += [f"requant rounds 127 up in channel {co}" for co in ROUND_UP_127
                        if co not in hits]
            for label, lanes in small_root_lanes(case["traces"][0], layer).items():
                missing += [f"sqrt of n in {label} in lane {lane}"
                            for lane in range(model.LANES) if lane not in lanes]
            if missing:
                sys.exit(f"corners case misses: {', '.join(missing)}")
        if name == "workload":
            missing = [f"m1 bit {bit} = {value} in lane {lane}"
                       for lane, bit, value in m1_bits_missing(case["layer"].m1)]
            if missing:
                sys.exit(f"workload case misses: {', '.join(missing)}")


if __name__ == "__main__":
    main()
