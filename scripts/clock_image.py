#!/usr/bin/env python3
"""Clock net picture"""
import argparse
import re
import sys

import klayout.db as db

import clock_wires
import flow_image

# Colours of the routing layers
LAYERS = {"M1": 0xB0B0B0, "M2": 0x4DA6FF, "M3": 0x2CA02C, "M4": 0xFF7F0E, "M5": 0xD62728, "M6": 0x9467BD,
          "M7": 0x000000}


def main():
    parser = argparse.ArgumentParser(description="Draw the routed clock nets of a block by layer as a PNG.")
    parser.add_argument("odb", help="routed database, for the outline and the macros")
    parser.add_argument("def_file", help="routed DEF of the same block, for the wires")
    parser.add_argument("png")
    parser.add_argument("--nets", default=".", help="regular expression on clock net names (default: every one)")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Read the outline, the macros and the wires
    print(f"clock image: reading {args.odb}")
    units, rows = flow_image.read_boxes(args.odb)
    rows = [row for row in rows if row[0] in ("die", "macro")]
    print(f"clock image: reading {args.def_file}")
    segments = clock_wires.routed_segments(args.def_file, re.compile(args.nets))
    if not segments:
        print("clock image: no routed clock net matches")
        return 1

    # Build a layout of boxes and wire paths, one layer each
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clocks")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    for kind, *numbers in rows:
        x0, y0, x1, y1 = (int(number) for number in numbers)
        top.shapes(layer(kind)).insert(db.Box(x0, y0, x1, y1))
    count = 0
    for pieces in segments.values():
        for name, x0, y0, x1, y1 in pieces:
            if name not in LAYERS:
                continue
            path = db.Path([db.Point(round(x0 * units), round(y0 * units)), db.Point(round(x1 * units), round(y1 * units))],
                           round(0.4 * units))
            top.shapes(layer(name)).insert(path)
            count += 1
    print(f"clock image: {len(segments)} clock nets, {count} segments")

    # Draw the wires over the macros, upper layers last
    colours = {"die": 0xFFFFFF, "macro": 0xD0D8E4}
    colours.update(LAYERS)
    order = ["die", "macro"] + sorted(key for key in layers if key in LAYERS)
    height = flow_image.save_picture(layout, layers, order, colours, ("die", "macro"), args.png, args.width)
    print(f"clock image: wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
