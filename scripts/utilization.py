#!/usr/bin/env python3
"""Placed utilization and the cells that layout added, with the starting utilization judged at the floorplan

Shown to fail with --inject tests/cases/checks/utilization_wide_core.tcl, which widens the core by a fifth before
the count, so that the starting share falls well under its target.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import flow_check

ROOT = flow_check.ROOT
TOLERANCE = 1.0

DUMP = r"""
read_db {%(database)s}
%(inject)s
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open {%(facts)s} w]
set core [$block getCoreArea]
puts $out [join [list core [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]] \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    puts $out [join [list inst [$inst getName] [$master getName] [$master isBlock] $area] \t]
}
close $out
"""

# Cells that layout adds, by the names that the flow's steps give them
ADDED = [
    ("tap", lambda name, master: master.startswith("TAPCELL")),
    ("fill", lambda name, master: re.match(r"^(FILLER|DECAP)", master)),
    ("clock buffer", lambda name, master: re.match(r"^(clkbuf|clkload|delaybuf|cts)", name)),
    ("hold cell", lambda name, master: re.match(r"^hold", name)),
    ("port buffer", lambda name, master: re.match(r"^(input|output)\d+$", name)),
    ("tie cell", lambda name, master: master.startswith("TIE")),
    ("repair buffer", lambda name, master: re.match(r"^(BUF|HB|INV)", master)),
    ("other", lambda name, master: True),
]


def synthesized_names(netlist):
    with open(netlist) as handle:
        text = handle.read()
    names = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
    return {name.lstrip("\\") for cell, name in names if cell not in ("module", "input", "output", "wire")}


def dump(database, inject_path):
    """Core size and every instance of a database, or None when openroad fails."""
    print(f"utilization: reading {database}")
    with tempfile.TemporaryDirectory() as folder:
        facts = os.path.join(folder, "facts.tsv")
        script = os.path.join(folder, "dump.tcl")
        inject = f"source {{{os.path.abspath(inject_path)}}}" if inject_path else ""
        with open(script, "w") as handle:
            handle.write(DUMP % {"database": database, "facts": facts, "inject": inject})
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
        except OSError as error:
            print(f"utilization: {error}")
            return None
        if result.returncode or not os.path.isfile(facts):
            print(f"utilization: openroad failed: {(result.stdout + result.stderr).strip()[-300:]}")
            return None
        for line in result.stdout.splitlines():
            if line.startswith("inject:"):
                print(f"utilization: {line}")
        with open(facts) as handle:
            return [line.rstrip("\n").split("\t") for line in handle]


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed design and the cells added by layout.")
    parser.add_argument("database", help="a placed, routed or final .odb")
    parser.add_argument("--synth", help="the synthesized netlist (default: 1_2_yosys.v beside the database)")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--inject", help="Tcl run on the database before the count, to make a bad input")
    args = parser.parse_args()

    # Check the inputs
    database = os.path.abspath(args.database)
    synth = args.synth or os.path.join(os.path.dirname(database), "1_2_yosys.v")
    missing = [path for path in (database, synth, args.config, args.inject) if path and not os.path.isfile(path)]
    if missing:
        print(f"utilization: missing {', '.join(missing)}")
        print("FAIL utilization")
        return 1
    target = float(flow_check.settings(args.config).get("TAP_UTILIZATION", "nan"))
    if target != target:
        print(f"utilization: no TAP_UTILIZATION in {args.config}")
        print("FAIL utilization")
        return 1

    # Read the database, and the floorplan that set the starting utilization
    rows = dump(database, args.inject)
    floorplan = os.path.join(os.path.dirname(database), "2_1_floorplan.odb")
    if rows is None or not os.path.isfile(floorplan):
        if rows is not None:
            print(f"utilization: missing {floorplan}")
        print("FAIL utilization")
        return 1
    start_rows = dump(floorplan, args.inject)
    if start_rows is None:
        print("FAIL utilization")
        return 1
    width, height = (float(value) for value in rows[0][1:])
    core = width * height

    # Sort the instances
    print(f"utilization: reading {synth}")
    original = synthesized_names(synth)
    counts, areas = collections.Counter(), collections.Counter()
    for _, name, master, block, area in rows[1:]:
        name = name.replace("\\[", "[").replace("\\]", "]")
        if block == "1":
            group = "macro"
        elif name in original:
            group = "synthesized"
        else:
            group = next(kind for kind, match in ADDED if match(name, master))
        counts[group] += 1
        areas[group] += float(area)
    if not counts["synthesized"]:
        print("utilization: no cell of the synthesized netlist is in the database")
        print("FAIL utilization")
        return 1

    # Print the table
    print(f"{'group':<16}{'cells':>8}{'area um2':>11}{'of core':>9}")
    for group in ["synthesized", "macro"] + [kind for kind, _ in ADDED]:
        if counts[group] or group in ("synthesized", "macro"):
            print(f"{group:<16}{counts[group]:>8}{areas[group]:>11.1f}{100 * areas[group] / core:>8.1f}%")
    added = sum(counts[kind] for kind, _ in ADDED if kind not in ("tap", "fill"))
    placed = sum(area for group, area in areas.items() if group != "fill")
    start_width, start_height = (float(value) for value in start_rows[0][1:])
    starting = 100 * sum(float(row[4]) for row in start_rows[1:]) / (start_width * start_height)
    print(f"core {width:.2f} x {height:.2f} um = {core:.0f} um2")
    print(f"cells added by layout: {added} logic and clock cells, {counts['tap']} taps, {counts['fill']} fill")
    print(f"placed utilization {100 * placed / core:.1f}% (cells, taps and macros); "
          f"cells and macros at the floorplan {starting:.1f}% against the starting target of {target:g}%")

    # Judge the starting share
    verdict = "PASS" if abs(starting - target) <= TOLERANCE else "FAIL"
    print(f"{verdict} utilization: cells and macros at the floorplan {starting:.1f}% of the core, "
          f"target {target:g}% within {TOLERANCE:g} point")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
