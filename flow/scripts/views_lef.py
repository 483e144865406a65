#!/usr/bin/env python3
"""Hand-off LEF of a block from its write_abstract_lef abstract."""

import argparse
import math
import re


def tech_layers(path):
    """[(name, type)] of the technology LEF, bottom up."""
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            layers.append((name, words[1].rstrip(";")))
            name = None
    return layers


def bump_pads(width, height, size, pitch):
    """{net: [(x0, y0, x1, y1)]}: pads on a grid centred on the die, VSS half a pitch off VDD."""
    columns = math.floor((width - size) / pitch)
    rows = math.floor((height - size) / pitch)
    x0 = (width - columns * pitch) / 2
    y0 = (height - rows * pitch) / 2
    half = size / 2
    pads = {"VDD": [], "VSS": []}
    for i in range(columns + 1):
        for j in range(rows + 1):
            x, y = x0 + i * pitch, y0 + j * pitch
            pads["VDD"].append((x - half, y - half, x + half, y + half))
            if i < columns and j < rows:
                x, y = x + pitch / 2, y + pitch / 2
                pads["VSS"].append((x - half, y - half, x + half, y + half))
    return pads


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def blocks(lines):
    """Split the abstract into (kind, name, lines): header, VIA, MACRO parts."""
    parts = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("VIA", "MACRO"):
            kind, name = words[0], words[1]
            end = index + 1
            while not re.match(rf"^\s*END {re.escape(name)}\s*$", lines[end]):
                end += 1
            parts.append((kind, name, lines[index:end + 1]))
            index = end + 1
        else:
            parts.append(("text", None, [lines[index]]))
            index += 1
    return parts


def macro_parts(lines):
    """The macro's lines as (kind, name, lines): PIN and OBS blocks and single lines."""
    parts = []
    index = 1
    while index < len(lines) - 1:
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            end = index + 1
            while lines[end].split() != ["END", words[1]]:
                end += 1
            parts.append(("PIN", words[1], lines[index:end + 1]))
            index = end + 1
        elif words[:1] == ["OBS"]:
            end = index + 1
            while lines[end].split() != ["END"]:
                end += 1
            parts.append(("OBS", None, lines[index:end + 1]))
            index = end + 1
        else:
            parts.append(("text", None, [lines[index]]))
            index += 1
    return [("text", None, [lines[0]])] + parts + [("text", None, [lines[-1]])]


def shapes(lines):
    """[(layer, (x0, y0, x1, y1))] of a pin or an obstruction block."""
    found = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def rect_line(box, indent):
    return indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--bump-pads", nargs=2, type=float, metavar=("SIZE", "PITCH"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines()
    layers = tech_layers(args.tech)
    parts = blocks(lines)
    macro_name, macro = next((name, body) for kind, name, body in parts if kind == "MACRO")
    size = next(line.split() for line in macro if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    pads = bump_pads(width, height, *args.bump_pads) if args.bump_pads else None

    rewritten = []
    for kind, name, body in macro_parts(macro):
        if kind == "PIN" and name in ("VDD", "VSS"):
            # Supply pins are the straps of the supply layer, and at a bump grid only those under a
            # pad of their own rail. The rest of the grid stays under the obstructions.
            straps = [box for layer, box in shapes(body) if layer == args.supply_layer]
            if pads:
                straps = [box for box in straps if any(overlaps(box, pad) for pad in pads[name])]
            header = [line for line in body[1:] if line.split()[:1] in (["DIRECTION"], ["USE"])]
            rewritten += [body[0]] + header + ["    PORT", f"      LAYER {args.supply_layer} ;"]
            rewritten += [rect_line(box, "        ") for box in straps]
            rewritten += ["    END", body[-1]]
        elif kind == "OBS":
            # Each cut layer is obstructed where the metal above it is, so that nothing is dropped
            # through the block's own metals from the next level.
            obstructions = {}
            for layer, box in shapes(body):
                obstructions.setdefault(layer, []).append(box)
            names = [name for name, _ in layers]
            for position, (layer, layer_type) in enumerate(layers):
                if layer_type == "CUT" and position + 1 < len(layers):
                    above = names[position + 1]
                    if above in obstructions and layer not in obstructions:
                        obstructions[layer] = obstructions[above]
            order = [name for name in names if name in obstructions]
            order += [name for name in obstructions if name not in names]
            rewritten.append(body[0])
            for layer in order:
                rewritten.append(f"    LAYER {layer} ;")
                rewritten += [rect_line(box, "     ") for box in obstructions[layer]]
            rewritten.append(body[-1])
        else:
            rewritten += body

    # Via definitions that no pin uses any more are dropped.
    used = {line.split()[3] for line in rewritten if line.split()[:1] == ["VIA"]}
    out = [f"# hand-off abstract of {macro_name}, written by flow/scripts/views_lef.py from {args.abstract}"]
    for kind, name, body in parts:
        if kind == "VIA" and name not in used:
            continue
        out += rewritten if kind == "MACRO" else body
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(out) + "\n")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
