#!/usr/bin/env python3
"""Routed clock wire by layer"""
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")


def routed_segments(path, pattern):
    """Every routed segment of each clock net whose name matches: layer and end points in um"""
    segments = collections.defaultdict(list)
    units = None
    in_nets = False
    statement = []
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = re.match(r"\s*-\s+(\S+)", text)
            if not head:
                raise ValueError(f"unparsed net statement: {text[:80]}")
            net = head.group(1).replace("\\", "")
            is_clock = "+ USE CLOCK" in text
            if not is_clock or not pattern.search(net) or "+ ROUTED" not in text:
                continue
            wiring = text.split("+ ROUTED", 1)[1]
            for piece in re.split(r"\bNEW\b", wiring):
                layer = None
                last = None
                for match in TOKEN.finditer(piece):
                    if match.group(3):
                        word = match.group(3)
                        if layer is None:
                            layer = word
                        continue
                    x, y = match.group(1), match.group(2)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer is not None:
                        segments[net].append((layer, last[0] / units, last[1] / units, x / units, y / units))
                    last = (x, y)
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    return segments


def routed_lengths(path, pattern):
    """Sum the routed wire of every clock net whose name matches, per layer, in um"""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    for net, pieces in routed_segments(path, pattern).items():
        for layer, x0, y0, x1, y1 in pieces:
            lengths[net][layer] += abs(x1 - x0) + abs(y1 - y0)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Routed wire length of clock nets by layer, from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--nets", default="cclk", help="regular expression on net names (default: cclk)")
    args = parser.parse_args()

    # Read the routed clock nets
    print(f"clock wires: {args.def_file}, nets matching {args.nets}")
    try:
        lengths = routed_lengths(args.def_file, re.compile(args.nets))
    except (OSError, ValueError) as error:
        print(f"clock wires: {error}")
        print("FAIL clock wires")
        return 1
    if not lengths:
        print("clock wires: no routed clock net matches")
        print("FAIL clock wires")
        return 1

    # Print the share of each layer
    totals = collections.defaultdict(float)
    for layers in lengths.values():
        for layer, length in layers.items():
            totals[layer] += length
    whole = sum(totals.values())
    print(f"{len(lengths)} clock nets, {whole:.0f} um of wire")
    print(f"{'layer':6} {'um':>9} {'share':>7}")
    for layer in sorted(totals):
        print(f"{layer:6} {totals[layer]:9.0f} {100 * totals[layer] / whole:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
