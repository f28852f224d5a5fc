#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, and the change of signal wire length."""
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index(";", start) + 1:end]
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routing = entry.split("+ ROUTED", 1)
        nets[name] = routing[1].split() if len(routing) > 1 else []
    return nets, units


def wire_length(tokens):
    """Manhattan length of the segments, in DEF units."""
    total = 0
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            last = None
        elif token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if len(point) >= 2:
                x = point[0]
                y = point[1]
                if last is not None:
                    nx = last[0] if x == "*" else int(x)
                    ny = last[1] if y == "*" else int(y)
                    total += abs(nx - last[0]) + abs(ny - last[1])
                    last = (nx, ny)
                else:
                    last = (int(x), int(y))
            index = close
        elif token == "RECT":
            index += 6
        index += 1
    return total


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: def_net_changes.py BEFORE.def AFTER.def REPORT")
    before, units = read_nets(sys.argv[1])
    after, _ = read_nets(sys.argv[2])
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    length_before = sum(wire_length(tokens) for tokens in before.values()) / units
    length_after = sum(wire_length(tokens) for tokens in after.values()) / units
    changed_before = sum(wire_length(before.get(name, [])) for name in changed) / units
    changed_after = sum(wire_length(after[name]) for name in changed) / units
    with open(sys.argv[3], "w") as report:
        report.write(f"nets with other routing: {len(changed)}\n")
        report.write(f"nets removed: {len(removed)}\n")
        report.write(f"signal wire length: {length_before:.1f} um before, {length_after:.1f} um after, "
                     f"{length_after - length_before:+.1f} um\n")
        report.write(f"wire length of the rerouted nets: {changed_before:.1f} um before, {changed_after:.1f} um after\n")
        for name in changed:
            report.write(f"  {name}\n")
    print(open(sys.argv[3]).read().splitlines()[0])
    if not before or not after:
        sys.exit("def_net_changes.py: no nets read")


if __name__ == "__main__":
    main()
