#!/usr/bin/env python3
"""A level's hand-off LEF against the plan and the layout it abstracts (DEF and GDS)."""

import argparse
import math
import re
import sys

import klayout.db as kdb

# The plan's pins and supplies (Antakya-STE architecture, Floorplan and Ports; Engine floorplan,
# Outline, Ports and Bumps; Tile budgets, Pins). Engine pin groups name the edge and the part of it,
# against the band from 127.17 to 257.04 um.
BAND = (127.17, 257.04)
PLAN = {
    "tile": {
        "design": "ste_tile",
        "signal_layer": "M5",
        "groups": [(r".*", "south", None)],
        "supply_layer": "M6",
        "bump_pads": None,
    },
    "engine": {
        "design": "ste_engine",
        "signal_layer": "M4",
        "groups": [
            (r"(clk|rst_n|pclk|presetn|apb_.*)$", "west", (0.0, BAND[0])),
            (r"s_axis_", "west", BAND),
            (r"m_axis_", "east", BAND),
            (r"(scan_en|test_mode|scan_in|scan_out)", "west", (BAND[1], math.inf)),
        ],
        "supply_layer": "M9",
        "bump_pads": (16.0, 50.0),
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    """The first macro: attributes, {pin: {direction, use, shapes, vias}}, obstructions."""
    macro = {"pins": {}, "obs": {}, "name": None}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO" and macro["name"] is None:
            macro["name"] = words[1]
            section = "macro"
        elif section is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            break
        elif key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN") and pin is None and section == "macro":
            macro[key] = words[1:]
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "vias": 0}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
        elif key == "VIA" and section == "pin":
            pin["vias"] += 1
        elif key == "END" and section == "pin" and len(words) > 1:
            pin = None
            section = "macro"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
    return macro


def read_def(path):
    """Die, {pin: (direction, use, [(layer, box)])} and {net: {layer: [box]}} of the special nets."""
    die = None
    scale = 1000.0
    pins = {}
    straps = {}
    section = None
    current = None
    origin = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"direction": None, "use": "SIGNAL", "shapes": [], "relative": []}
                    pins[words[1]] = current
                    origin = []
                for key, value in zip(words, words[1:]):
                    if key == "DIRECTION":
                        current["direction"] = value
                    elif key == "USE":
                        current["use"] = value
                if "LAYER" in words:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    numbers = [float(value) / scale for point in points for value in point]
                    current["relative"].append((words[words.index("LAYER") + 1], numbers))
                if "FIXED" in words or "PLACED" in words:
                    x, y = (float(word) / scale for word in re.findall(r"-?\d+", line)[:2])
                    orient = line.split(")")[-1].replace(";", "").split()[0]
                    if orient != "N":
                        sys.exit(f"lef_check: DEF pin {line.strip()} is not in N, which this check does not read")
                    for layer, (a, b, c, d) in current["relative"]:
                        current["shapes"].append((layer, (x + a, y + b, x + c, y + d)))
                    current["relative"] = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = straps.setdefault(words[1], {})
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    half = float(width) / scale / 2
                    x0, y0 = float(x0) / scale, float(y0) / scale
                    x1 = x0 if x1 == "*" else float(x1) / scale
                    y1 = y0 if y1 == "*" else float(y1) / scale
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    current.setdefault(layer, []).append(box)
    return die, pins, straps


def gds_layers(gds, lyt):
    """{LEF layer: bounding box in um} of every mapped layer with shapes in the GDS."""
    mapping = {}
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", open(lyt).read()):
        mapping[(int(number), int(datatype))] = name
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = mapping.get((info.layer, info.datatype))
        box = top.dbbox_per_layer(index)
        if name and not box.empty():
            found[name] = (box.left, box.bottom, box.right, box.top)
    return found


def tech_types(path):
    types = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            types[name] = words[1].rstrip(";")
            name = None
    return types


def same(a, b):
    return all(abs(x - y) < 0.0005 for x, y in zip(a, b))


def rounded(shapes):
    return sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in shapes)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, rects):
    """Whether the union of rects covers box, on a 1 nm grid."""
    def region(boxes):
        result = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            result.insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        return result.merged()
    return (region([box]) - region(rects)).is_empty()


def bump_pads(width, height, size, pitch):
    columns = math.floor((width - size) / pitch)
    rows = math.floor((height - size) / pitch)
    x0 = (width - columns * pitch) / 2
    y0 = (height - rows * pitch) / 2
    pads = {"VDD": [], "VSS": []}
    for i in range(columns + 1):
        for j in range(rows + 1):
            pads["VDD"].append((x0 + i * pitch, y0 + j * pitch))
            if i < columns and j < rows:
                pads["VSS"].append((x0 + (i + 0.5) * pitch, y0 + (j + 0.5) * pitch))
    return {net: [(x - size / 2, y - size / 2, x + size / 2, y + size / 2) for x, y in centres]
            for net, centres in pads.items()}


def on_edge(box, edge, width, height):
    return {"south": box[1] == 0, "north": box[3] == height, "west": box[0] == 0, "east": box[2] == width}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=PLAN, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()
    plan = PLAN[args.level]
    wrong = []

    lef = read_lef(args.lef)
    die, def_pins, straps = read_def(args.def_file)
    used = gds_layers(args.gds, args.layer_map)
    types = tech_types(args.tech)
    if lef["name"] is None or die is None:
        sys.exit(f"FAIL lef_check {args.lef}: no macro in the LEF or no DIEAREA in the DEF")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["name"] != plan["design"]:
        wrong.append(f"macro {lef['name']}, the plan names {plan['design']}")
    if lef.get("CLASS", [None])[0] != "BLOCK":
        wrong.append(f"CLASS {lef.get('CLASS')}, not BLOCK")
    if die[:2] != (0.0, 0.0) or [float(v) for v in lef.get("SIZE", ["0", "BY", "0"])[::2]] != [width, height]:
        wrong.append(f"SIZE {' '.join(lef.get('SIZE', []))} against the die {width:g} BY {height:g}")
    for key in ("FOREIGN", "ORIGIN"):
        if key in lef and [float(v) for v in lef[key][-2:]] != [0.0, 0.0]:
            wrong.append(f"{key} {' '.join(lef[key])} is not at 0 0")

    # signal pins: the layout's, on the planned layer and edge
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(def_signals) - set(signals)):
        wrong.append(f"pin {name} of the layout is missing")
    for name in sorted(set(signals) - set(def_signals)):
        wrong.append(f"pin {name} is not a port of the layout")
    lowest_west = None
    for name, pin in sorted(signals.items()):
        group = next((group for group in plan["groups"] if re.match(group[0], name)), None)
        if group is None:
            wrong.append(f"pin {name} belongs to no pin group of the plan")
            continue
        _, edge, span = group
        if not pin["shapes"] or pin["vias"]:
            wrong.append(f"pin {name} has {len(pin['shapes'])} rectangles and {pin['vias']} vias")
        for layer, box in pin["shapes"]:
            where = f"pin {name} at {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} on {layer}"
            if layer != plan["signal_layer"]:
                wrong.append(f"{where}: the plan puts it on {plan['signal_layer']}")
            if not on_edge(box, edge, width, height):
                wrong.append(f"{where}: not on the {edge} edge")
            if span:
                low, high = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
                if low < span[0] or high > span[1]:
                    wrong.append(f"{where}: outside {span[0]:g} to {span[1]:g} um along the {edge} edge")
            if edge == "west" and (lowest_west is None or box[1] < lowest_west[1]):
                lowest_west = (name, box[1])
        if name in def_signals:
            layout = def_signals[name]
            if rounded(pin["shapes"]) != rounded(layout["shapes"]):
                wrong.append(f"pin {name} is at {pin['shapes']}, the layout's at {layout['shapes']}")
            if pin["direction"] != layout["direction"]:
                wrong.append(f"pin {name} is {pin['direction']}, the layout's {layout['direction']}")
    if args.level == "engine" and lowest_west and lowest_west[0] != "clk":
        wrong.append(f"{lowest_west[0]} is below clk on the west edge; the plan puts clk at the corner")

    # supply pins, where the next level's grid meets them
    pads = bump_pads(width, height, *plan["bump_pads"]) if plan["bump_pads"] else None
    layer = plan["supply_layer"]
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            wrong.append(f"supply pin {net} with USE {use} is missing")
            continue
        if pin["vias"]:
            wrong.append(f"supply pin {net} has {pin['vias']} vias; the next level meets it on {layer} only")
        layout_straps = straps.get(net, {}).get(layer, [])
        boxes = []
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                wrong.append(f"supply pin {net} has a shape on {shape_layer}, not {layer}")
            elif not any(same(box, strap) for strap in layout_straps):
                wrong.append(f"supply pin {net} at {box} is no {layer} strap of the layout")
            else:
                boxes.append(box)
        if pads:
            expected = [strap for strap in layout_straps if any(overlaps(strap, pad) for pad in pads[net])]
            for pad in pads[net]:
                if not any(overlaps(box, pad) for box in boxes):
                    wrong.append(f"{net} bump pad at {pad[0]:g} {pad[1]:g} has no {layer} pin of its rail under it")
        else:
            expected = layout_straps
        for strap in expected:
            if not any(same(box, strap) for box in boxes):
                wrong.append(f"{net} {layer} strap at {strap} is not a pin")
        if not expected:
            wrong.append(f"the layout has no {layer} straps of {net}")

    # obstructions over every routing and cut layer the block uses, and no other
    for name, box in sorted(used.items()):
        if types.get(name) not in ("ROUTING", "CUT"):
            continue
        rects = list(lef["obs"].get(name, []))
        rects += [shape for pin in lef["pins"].values() for pin_layer, shape in pin["shapes"] if pin_layer == name]
        if name not in lef["obs"]:
            wrong.append(f"layer {name} is used in the layout but has no obstruction")
        elif not covered(box, rects):
            wrong.append(f"layer {name}: the layout's shapes {box} reach beyond its obstructions and pins")
    for name in sorted(lef["obs"]):
        if types.get(name) in ("ROUTING", "CUT") and name not in used:
            wrong.append(f"layer {name} is obstructed but the layout does not use it")

    if wrong:
        for line in wrong:
            print(f"  {line}")
        print(f"FAIL lef_check {args.lef}: {len(wrong)} faults")
        sys.exit(1)
    print(f"PASS lef_check {args.lef}: {plan['design']} {width:g} x {height:g} um, {len(signals)} signal pins on "
          f"{plan['signal_layer']}, supply pins on {layer}, obstructions on "
          f"{len([n for n in lef['obs'] if types.get(n) in ('ROUTING', 'CUT')])} routing and cut layers")


if __name__ == "__main__":
    main()
