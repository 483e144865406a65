#!/usr/bin/env python3
"""Hand-off SDC of one mode from the slow and fast corners' write_sdc (flow/scripts/views_sdc.tcl)."""

import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")


def statements(path):
    """write_sdc's statements, continuation lines joined, its banner comments dropped."""
    text = open(path).read().replace("\\\n", "\\\x00")
    found = []
    for line in text.split("\n"):
        if line.startswith("#") or not line.strip():
            continue
        found.append(line.replace("\\\x00", "\\\n"))
    return found


def latencies(path):
    """{clock: (reference pin, late arrival, early arrival)}"""
    found = {}
    for line in open(path):
        _, clock, pin, late, early = line.split()
        if clock in found:
            sys.exit(f"views_sdc.py: {path} names two reference pins for {clock}")
        found[clock] = (pin, float(late), float(early))
    return found


def split_delay(statement):
    """(command, value, reference pin, side, rest) of a port delay; side is min, max or both."""
    match = DELAY.match(statement)
    if not match:
        return None
    command, value, rest = match.groups()
    reference = REFERENCE.search(rest)
    rest = REFERENCE.sub("", rest)
    side = "both"
    for word in ("min", "max"):
        if re.search(rf" -{word}\b", rest):
            side = word
            rest = re.sub(rf" -{word}\b", "", rest)
    return command, float(value), reference.group(1) if reference else None, side, rest.strip()


def delays(found, times, side):
    """{(command, rest): number} for the port delays that apply to side, counted from the clock edge."""
    table = {}
    for statement in found:
        parts = split_delay(statement)
        if not parts or parts[3] not in (side, "both"):
            continue
        command, value, pin, _, rest = parts
        latency = 0.0
        if pin:
            clock = CLOCK.search(rest).group(1)
            if clock not in times:
                sys.exit(f"views_sdc.py: no reference arrival for {clock}")
            _, late, early = times[clock]
            latency = late if side == "max" else early
        table[(command, rest)] = value + latency if command == "set_input_delay" else value - latency
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--slow", required=True, help="write_sdc at the slow corner")
    parser.add_argument("--fast", required=True, help="write_sdc at the fast corner")
    parser.add_argument("--slow-latency", required=True)
    parser.add_argument("--fast-latency", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow = statements(args.slow)
    fast = statements(args.fast)

    # Everything but the port budgets must read the same at both corners.
    slow_rest = [s for s in slow if not split_delay(s)]
    fast_rest = [s for s in fast if not split_delay(s)]
    if slow_rest != fast_rest:
        changed = [s for s in slow_rest if s not in fast_rest][:5]
        sys.exit("views_sdc.py: the corners' constraints differ beyond the port delays: " + " | ".join(changed))

    late_times = latencies(args.slow_latency)
    early_times = latencies(args.fast_latency)
    late = delays(slow, late_times, "max")
    early = delays(fast, early_times, "min")
    if set(late) != set(early):
        sys.exit("views_sdc.py: the corners constrain different port delays")

    lines = [
        f"# {args.design} in {args.mode} mode, written by flow/scripts/views_sdc.py from write_sdc on {args.source}",
        "# Times in ps, capacitances in fF. Each port budget is a plain delay from the clock edge at the",
        "# port: -max values add the slow corner's late arrival at the budget's reference register,",
        "# -min values the fast corner's early arrival.",
    ]
    for clock in sorted(late_times):
        pin, arrival, _ = late_times[clock]
        lines.append(f"#   {clock} -max: {arrival:.4f} at {pin}")
    for clock in sorted(early_times):
        pin, _, arrival = early_times[clock]
        lines.append(f"#   {clock} -min: {arrival:.4f} at {pin}")
    lines += [f"# {note}" for note in args.note]

    written = set()
    for statement in slow:
        parts = split_delay(statement)
        if not parts:
            lines.append(statement)
            continue
        key = (parts[0], parts[4])
        if key in written:
            continue
        written.add(key)
        command, rest = key
        clock, found, port = rest.partition(" -add_delay")
        if not found:
            clock, port = rest, ""
        for side, table in (("min", early), ("max", late)):
            lines.append(f"{command} {table[key]:.4f} {clock} -{side} -add_delay{port}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
