#!/usr/bin/env python3
"""Figures of the integration notes: power split, IR drop, bump feed points, timing view arcs."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def drops(report, path):
    """Drop in percent of each rail, from the items of the ir check."""
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        number = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+ mV at .*)$", item.get("text", ""))
        if not number:
            fail(f"{path}: unparsed ir item {item}")
        found[match.group(1)] = (float(number.group(1)), number.group(2))
    if set(found) != {"VDD", "VSS"}:
        fail(f"{path}: ir check gives drops for {sorted(found)}, expected VDD and VSS")
    return found


def power(args):
    engine = read_json(args.engine_report)
    tile = read_json(args.tile_report)
    limits = read_toml(args.limits)
    for path, report in ((args.engine_report, engine), (args.tile_report, tile)):
        if report.get("verdict") != "PASS":
            fail(f"{path} says {report.get('verdict')}, not PASS")

    # The instance table holds the top's own cells and the SRAMs by their Liberty, and no power
    # for the tiles, which count with their own run's power.
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    try:
        with open(args.instances) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"]
                part = "tile" if cell == "ste_tile" else "sram" if cell.startswith("fakeram") else "top"
                parts[part][0] += 1
                parts[part][1] += float(row["total_w"]) * 1e3
                parts[part][2] += float(row["leakage_w"]) * 1e3
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.instances}: {error}")
    if parts["tile"][1] != 0.0:
        fail(f"{args.instances} gives the tiles {parts['tile'][1]:.3f} mW, expected none")

    tiles = parts["tile"][0]
    srams = parts["sram"][0]
    tile_mw = figure(tile, "power_mw", args.tile_report)
    tile_leakage = figure(tile, "leakage_power_mw", args.tile_report)
    macro_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeram7_256x256")
    if not isinstance(macro_mw, (int, float)):
        fail(f"{args.limits} has no power.macro_mw for fakeram7_256x256")

    rows = [
        ("tiles", f"{tiles} x {tile_mw:.2f}", tiles * tile_mw, tiles * tile_leakage),
        ("SRAMs, Liberty (estimate)", f"{srams}", parts["sram"][1], parts["sram"][2]),
        ("SRAMs, macro_mw (estimate)", f"{srams} x {macro_mw:.1f}", srams * macro_mw, 0.0),
        ("top's own cells", f"{parts['top'][0]}", parts["top"][1], parts["top"][2]),
    ]
    total = sum(row[2] for row in rows)
    reported = figure(engine, "power_mw", args.engine_report)
    # A part missing from the split would show here.
    if abs(total - reported) > 0.01:
        fail(f"the split adds up to {total:.3f} mW, the engine's report says {reported:.3f} mW")
    workload = figure(engine, "workload_ns", args.engine_report)
    print(f"power: TT, workload of {workload / 1e3:.1f} us, engine {reported:.2f} mW")
    for name, count, total_mw, leakage_mw in rows:
        print(f"power: {name:28s} {count:>12s} {total_mw:8.2f} mW, leakage {leakage_mw:6.3f} mW")
    # The top's own cells by kind, as the engine's report gives them
    kinds = {kind: figure(engine, f"{kind}_power_mw", args.engine_report)
             for kind in ("clock", "sequential", "combinational")}
    if abs(sum(kinds.values()) - parts["top"][1]) > 0.01:
        fail(f"clock, sequential and combinational power add up to {sum(kinds.values()):.3f} mW, "
             f"the top's own cells to {parts['top'][1]:.3f} mW")
    print("power: top's own cells by kind, " + ", ".join(f"{kind} {value:.2f} mW" for kind, value in kinds.items()))
    print(f"power: {'engine':28s} {'':>12s} {total:8.2f} mW, leakage {sum(row[3] for row in rows):6.3f} mW")

    tile_drop = drops(tile, args.tile_report)
    engine_drop = drops(engine, args.engine_report)
    for rail in ("VDD", "VSS"):
        print(f"ir: {rail} tile {tile_drop[rail][0]:.4f} % ({tile_drop[rail][1]}), "
              f"engine {engine_drop[rail][0]:.4f} % ({engine_drop[rail][1]}), "
              f"sum {tile_drop[rail][0] + engine_drop[rail][0]:.4f} %")


def clusters(values, gap):
    """Sorted values cut into runs wherever two neighbours lie more than gap apart."""
    runs = []
    for value in values:
        if runs and value - runs[-1][-1] <= gap:
            runs[-1].append(value)
        else:
            runs.append([value])
    return runs


def bumps(args):
    """The IR check's feed points against those that engine_bumps.tcl writes from a database."""
    configured = read_toml(args.config).get("power", {}).get("sources", {})
    written = read_toml(args.written).get("sources", {})
    for rail in ("VDD", "VSS"):
        points = configured.get(rail)
        if not points:
            fail(f"{args.config} has no power.sources.{rail}")
        if sorted(map(tuple, points)) != sorted(map(tuple, written.get(rail, []))):
            fail(f"{rail}: the feed points of {args.config} differ from those written in {args.written}")
        layers = sorted({point[0] for point in points})
        # Each pad has five points 4 um apart on every strap of its rail under it, and the pads
        # are much further apart than that, so points that close belong to one pad.
        rows = clusters(sorted({point[2] for point in points}), 4.5)
        pads = []
        for row in rows:
            xs = sorted({point[1] for point in points if point[2] in row})
            pads.extend(len(column) for column in clusters(xs, 12.0))
        straps = collections.Counter(pads)
        centres = [(row[0] + row[-1]) / 2.0 for row in rows]
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"bumps: {rail} {len(points)} feed points on {'/'.join(layers)}, {len(pads)} pads in "
              f"{len(pads) // len(rows)} x {len(rows)}, row pitch {'/'.join(map(str, pitches))} um, "
              f"first row at y = {centres[0]:.2f} um, "
              + ", ".join(f"{count} pads over {number} straps" for number, count in sorted(straps.items())))
    print(f"bumps: the feed points of {args.config} equal those written from the database")


def views(args):
    for path in args.liberty:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        header = {}
        for key in ("nom_process", "nom_voltage", "nom_temperature"):
            match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
            if not match:
                fail(f"{path} has no {key}")
            header[key] = match.group(1)
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if not cell:
            fail(f"{path} has no cell")
        groups = collections.OrderedDict()
        parts = re.split(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        for name, body in zip(parts[1::2], parts[2::2]):
            body = re.split(r'\n\s*(?:pin|bus)\s*\(', body)[0]
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            if not direction:
                fail(f"{path}: pin {name} has no direction")
            group = re.sub(r"\[\d+\]$", "", name)
            arcs = re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)', body)
            entry = groups.setdefault(group, [direction.group(1), 0, collections.Counter()])
            entry[1] += 1
            for related, kind in arcs:
                entry[2][f"{kind} {related}"] += 1
        print(f"views: {path.rsplit('/', 1)[-1]}, cell {cell.group(1)}, {header['nom_voltage']} V, "
              f"{header['nom_temperature']} C")
        for group, (direction, count, arcs) in groups.items():
            listed = ", ".join(f"{kind} ({number})" for kind, number in sorted(arcs.items())) or "no arcs"
            print(f"views:   {group} ({direction}, {count} pins): {listed}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("power")
    split.add_argument("--engine-report", required=True)
    split.add_argument("--tile-report", required=True)
    split.add_argument("--instances", required=True)
    split.add_argument("--limits", required=True)
    feeds = commands.add_parser("bumps")
    feeds.add_argument("--config", required=True)
    feeds.add_argument("--written", required=True)
    arcs = commands.add_parser("views")
    arcs.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    {"power": power, "bumps": bumps, "views": views}[args.command](args)


if __name__ == "__main__":
    main()
