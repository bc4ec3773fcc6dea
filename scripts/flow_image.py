#!/usr/bin/env python3
"""Layout picture"""
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set out [open {%s} w]
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
        continue
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        set kind [lindex [split [$inst getName] .] 0]
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
"""

# Colours of the units' registers, by top-level instance
UNITS = {
    "u_fwd0_rx": 0xE6194B, "u_fwd0_eb": 0xE6194B, "u_fwd1_rx": 0xF58231, "u_fwd1_eb": 0xF58231,
    "u_rev_rx": 0xFFE119, "u_rev_eb": 0xFFE119, "u_deskew": 0xBFEF45, "u_fwd_descrambler": 0x3CB44B,
    "u_fwd_decoder": 0x42D4F4, "u_rev_descrambler": 0x469990, "u_rev_decoder": 0x4363D8,
    "u_packet_writer": 0x911EB4, "u_tracker": 0xF032E6, "u_reorder_buffer": 0xDCBEFF,
    "u_frame_parser": 0x9A6324, "u_rev_record_buffer": 0xFFFAC8, "u_record_out": 0x800000,
    "u_regs": 0xAAFFC3,
}


def read_boxes(odb):
    """Database units per micron, and the die, instance and pin boxes of a database as rows of kind and corners."""
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP % (os.path.abspath(odb), boxes))
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
        with open(boxes) as handle:
            rows = [line.split() for line in handle]
    return int(rows[0][1]), rows[1:]


def save_picture(layout, layers, order, colours, framed, png, width):
    """Draw the layers of a layout in order, filled, and save it as a PNG of the given width; return its height."""
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for key in order:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colours[key]
        node.frame_color = 0x000000 if key in framed else colours[key]
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed database as a PNG.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # Dump boxes from the database
    print(f"image: reading {args.odb}")
    _, rows = read_boxes(args.odb)

    # Build a layout of plain boxes, one layer a kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for kind, *numbers in rows:
        key = kind if kind in ("die", "macro", "cell", "pin") or kind in UNITS else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        x0, y0, x1, y1 = (int(number) for number in numbers)
        top.shapes(layers[key]).insert(db.Box(x0, y0, x1, y1))

    # Draw the register layers over the rest
    colours = {"die": 0xFFFFFF, "cell": 0xC8C8C8, "other": 0x606060, "macro": 0x5A6E8C, "pin": 0x000000}
    colours.update(UNITS)
    order = ["die", "cell", "macro"] + [key for key in layers if key in UNITS or key == "other"] + ["pin"]
    height = save_picture(layout, layers, order, colours, ("die", "macro", "pin"), args.png, args.width)
    print(f"image: wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
