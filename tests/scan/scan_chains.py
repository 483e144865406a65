#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan_out port back to its scan_in port."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")

TILE_MODULE = "ste_tile"


class Netlist:
    def __init__(self, data, top):
        self.modules = data["modules"]
        self.top = top
        self.drivers = {}

    def is_leaf(self, module_name):
        module = self.modules.get(module_name)
        if module is None:
            return True
        return "blackbox" in module.get("attributes", {})

    def port_direction(self, cell, port):
        direction = cell.get("port_directions", {}).get(port)
        if direction is None:
            master = self.modules.get(cell["type"], {})
            direction = master.get("ports", {}).get(port, {}).get("direction")
        return direction

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for port_name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    drivers[bit] = ("port", port_name, index)
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if self.port_direction(cell, port) == "output":
                    for index, bit in enumerate(bits):
                        drivers[bit] = ("cell", cell_name, port, index)
        self.drivers[module_name] = drivers
        return drivers

    def driver(self, frames, bit):
        """Leaf cell or top-level port that drives bit, followed up and down the hierarchy.

        frames lists (module, instance path, instance name) from the top down to the module that
        holds bit.
        Returns ("constant", value), ("undriven", path), ("port", name, index) or
        ("cell", frames, cell name, cell, output port).
        """
        frames = list(frames)
        while True:
            if isinstance(bit, str):
                return ("constant", bit)
            module_name, path, instance = frames[-1]
            found = self.driver_map(module_name).get(bit)
            if found is None:
                return ("undriven", path or self.top)

            if found[0] == "port":
                _, port_name, index = found
                if len(frames) == 1:
                    return ("port", port_name, index)
                frames.pop()
                cell = self.modules[frames[-1][0]]["cells"][instance]
                bit = cell["connections"][port_name][index]
                continue

            _, cell_name, port, index = found
            cell = self.modules[module_name]["cells"][cell_name]
            if self.is_leaf(cell["type"]):
                return ("cell", tuple(frames), cell_name, cell, port)
            frames.append((cell["type"], path + cell_name + "/", cell_name))
            bit = self.modules[cell["type"]]["ports"][port]["bits"][index]

    def scan_flops(self, module_name, path=""):
        """Every scan flop below module_name, by hierarchical name."""
        found = []
        for cell_name, cell in self.modules[module_name]["cells"].items():
            name = path + cell_name
            if self.is_leaf(cell["type"]):
                if SCAN_FLOP.match(cell["type"]):
                    found.append(name)
            else:
                found.extend(self.scan_flops(cell["type"], name + "/"))
        return found


def tile_instance(netlist, frames):
    """Instance path of the ste_tile that holds a cell, or None at the top level."""
    for module_name, path, _ in frames:
        if module_name == TILE_MODULE and path:
            return path.rstrip("/")
    return None


def clock_root(netlist, frames, bit):
    """Top-level port (or the cell) at the root of a clock pin, through buffers and clock gates."""
    for _ in range(1000):
        found = netlist.driver(frames, bit)
        if found[0] == "port":
            return found[1]
        if found[0] != "cell":
            return found[0]
        _, frames, cell_name, cell, port = found
        cell_type = cell["type"]
        if BUFFER.match(cell_type) or INVERTER.match(cell_type):
            bit = cell["connections"]["A"][0]
        elif CLOCK_GATE.match(cell_type):
            bit = cell["connections"]["CLK"][0]
        else:
            return f"{cell_type} {frames[-1][1]}{cell_name}"
    return "a loop"


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to scan_in[chain].

    Returns the flops and latches in shift order, each as (kind, name, tile, clock), the
    inversion parity and an error text (None for a whole chain).
    """
    frames = ((netlist.top, "", None),)
    bit = netlist.modules[netlist.top]["ports"]["scan_out"]["bits"][chain]
    elements = []
    parity = 0
    visited = set()

    while True:
        found = netlist.driver(frames, bit)
        if found[0] == "constant":
            return elements, parity, f"reaches the constant {found[1]}"
        if found[0] == "undriven":
            return elements, parity, f"reaches an undriven net in {found[1]}"
        if found[0] == "port":
            _, port_name, index = found
            if port_name == "scan_in" and index == chain:
                elements.reverse()
                return elements, parity, None
            return elements, parity, f"reaches the port {port_name}[{index}]"

        _, frames, cell_name, cell, port = found
        cell_type = cell["type"]
        name = frames[-1][1] + cell_name
        if name in visited:
            return elements, parity, f"loops at {name}"
        visited.add(name)

        if SCAN_FLOP.match(cell_type):
            clock = clock_root(netlist, frames, cell["connections"]["CLK"][0])
            elements.append(("flop", name, tile_instance(netlist, frames), clock))
            parity ^= 1
            bit = cell["connections"]["SI"][0]
        elif INVERTER.match(cell_type):
            parity ^= 1
            bit = cell["connections"]["A"][0]
        elif BUFFER.match(cell_type):
            bit = cell["connections"]["A"][0]
        elif LATCH.match(cell_type):
            elements.append(("latch", name, tile_instance(netlist, frames), None))
            bit = cell["connections"]["D"][0]
        elif PLAIN_FLOP.match(cell_type):
            return elements, parity, f"passes the non-scan flop {name} ({cell_type})"
        else:
            return elements, parity, f"reaches {name} ({cell_type}) on pin {port}"


def engine_order(elements):
    """Problems with the top segment, lockup latch, one whole tile order of an engine chain."""
    flops = [element for element in elements if element[0] == "flop"]
    tiles = []
    for element in flops:
        if element[2] is not None and element[2] not in tiles:
            tiles.append(element[2])
    if len(tiles) != 1:
        return tiles, f"runs through {len(tiles)} tiles, expected 1"

    first_tile_flop = next(position for position, element in enumerate(elements)
                           if element[0] == "flop" and element[2] is not None)
    later = elements[first_tile_flop:]
    if any(element[0] == "flop" and element[2] is None for element in later):
        return tiles, "goes back to top-level flops after its tile"
    if not any(element[0] == "latch" and element[2] is None for element in elements[:first_tile_flop]):
        return tiles, "has no lockup latch in front of its tile"
    return tiles, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="netlist written by yosys write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--pclk-chains", type=int, nargs="*", default=[],
                        help="chains whose flops run on pclk; the others run on clk")
    parser.add_argument("--tile-chains", type=int, default=0,
                        help="chains 0 .. n-1 each run through one whole tile")
    parser.add_argument("--out", required=True, help="chain table for the shift testbench")
    parser.add_argument("--list", help="flops of every chain in shift order")
    args = parser.parse_args()

    with open(args.json) as handle:
        data = json.load(handle)
    if args.top not in data["modules"]:
        sys.exit(f"scan_chains: no module {args.top} in {args.json}")
    netlist = Netlist(data, args.top)
    width = len(netlist.modules[args.top]["ports"].get("scan_out", {}).get("bits", []))
    if width != args.chains:
        sys.exit(f"scan_chains: {args.top} has {width} scan_out bits, expected {args.chains}")

    errors = 0
    on_chains = set()
    tiles_used = {}
    table = []
    listing = []
    for chain in range(args.chains):
        elements, parity, error = trace_chain(netlist, chain)
        flops = [element for element in elements if element[0] == "flop"]
        latches = [element for element in elements if element[0] == "latch"]
        if error:
            errors += 1
            print(f"scan_chains: chain {chain} is broken: scan_out[{chain}] {error} "
                  f"after {len(flops)} flops")
            table.append((0, 0))
            continue

        names = [element[1] for element in flops]
        if on_chains.intersection(names):
            errors += 1
            print(f"scan_chains: chain {chain} shares flops with another chain")
        on_chains.update(names)

        expected_clock = "pclk" if chain in args.pclk_chains else "clk"
        wrong_clock = [element for element in flops if element[3] != expected_clock]
        if wrong_clock:
            errors += 1
            example = wrong_clock[0]
            print(f"scan_chains: chain {chain} has {len(wrong_clock)} flops not on {expected_clock}, "
                  f"for example {example[1]} on {example[3]}")

        tiles = []
        if chain < args.tile_chains:
            tiles, order_error = engine_order(elements)
            if order_error:
                errors += 1
                print(f"scan_chains: chain {chain} {order_error}")
            for tile in tiles:
                if tile in tiles_used:
                    errors += 1
                    print(f"scan_chains: chains {tiles_used[tile]} and {chain} both run through {tile}")
                tiles_used[tile] = chain
        elif any(element[2] is not None for element in flops):
            errors += 1
            print(f"scan_chains: chain {chain} runs through a tile")

        table.append((len(flops), parity))
        listing.append((chain, elements))
        tile_text = ""
        if chain < args.tile_chains:
            top_flops = sum(1 for element in flops if element[2] is None)
            tile_text = f", {top_flops} at the top then {' '.join(tiles)}"
        ends = f"{names[0]} .. {names[-1]}" if names else "no flops"
        print(f"scan_chains: chain {chain}: {len(flops)} flops on {expected_clock}{tile_text}, "
              f"{len(latches)} latches, inversion parity {parity} ({ends})")

    every_flop = netlist.scan_flops(args.top)
    off_chains = [name for name in every_flop if name not in on_chains]
    if off_chains:
        errors += 1
        print(f"scan_chains: {len(off_chains)} of {len(every_flop)} scan flops are on no chain, "
              f"for example {', '.join(off_chains[:5])}")
    else:
        print(f"scan_chains: all {len(every_flop)} scan flops are on the chains")

    with open(args.out, "w") as handle:
        for length, parity in table:
            handle.write(f"{length} {parity}\n")
    if args.list:
        with open(args.list, "w") as handle:
            for chain, elements in listing:
                handle.write(f"chain {chain}\n")
                for kind, name, _, clock in elements:
                    handle.write(f"  {kind} {name}{' ' + clock if clock else ''}\n")

    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
