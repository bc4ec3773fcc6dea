#!/usr/bin/env python3
"""SLVT share of the standard cells in a database or netlist"""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT = 35.0
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = r"""
read_db {%s}
set out [open {%s} w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out [[$inst getMaster] getName]
}
close $out
"""


def masters_of_database(path):
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "masters.txt")
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP % (os.path.abspath(path), listing))
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
        with open(listing) as handle:
            return handle.read().split()


def masters_of_netlist(path):
    with open(path) as handle:
        return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", handle.read(), re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=f"Share of SLVT cells, at most {LIMIT:g}%.")
    parser.add_argument("design", help="an .odb database or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    # Count logic cells by flavour, leaving out taps, fill and macros
    print(f"slvt: reading {args.design}")
    masters = masters_of_database(args.design) if args.design.endswith(".odb") else masters_of_netlist(args.design)
    flavours = collections.Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match[1]] += 1
    total = sum(flavours.values())
    if not total:
        print(f"slvt: no ASAP7 standard cells found in {args.design}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"slvt: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
