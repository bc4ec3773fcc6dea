#!/usr/bin/env python3
"""Floorplan and scan check of a placed database"""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set out [open {%s} w]
puts $out "micron\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
set core [$block getCoreArea]
puts $out [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] [$inst getPlacementStatus] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm isOutputSignal]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [join [list port [$bterm getName] [$bterm getSigType] [$bterm getIoType] $name [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}
close $out
"""

WEST = ["fck0", "fwd0_data", "fck0_rst_n", "fck1", "fwd1_data", "fck1_rst_n", "rck", "rev_data", "rck_rst_n"]
EAST = ["cclk", "cclk_rst_n", "rec_valid", "rec_ready", "rec_data", "rec_tag"]
NORTH = ["pclk", "pclk_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
SOUTH = ["test_clk", "test_mode", "scan_en", "scan_in", "scan_out"]
LANES = [("fwd0", ["fck0", "fwd0_data", "fck0_rst_n"]), ("fwd1", ["fck1", "fwd1_data", "fck1_rst_n"]),
         ("rev", ["rck", "rev_data", "rck_rst_n"])]
ORIENTATIONS = {"fakeram7_256x32": "R0", "fakeregfile_128x64": "MY", "fakeregfile_64x64": "MY"}
CHAINS = {**{index: "cclk" for index in range(12)}, 12: "fck0", 13: "fck1", 14: "rck", 15: "pclk"}
TOP_LAYER = "M7"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "dendera_tap", "base")


class Layout:
    """Facts dumped from one database"""

    def __init__(self, odb):
        with tempfile.TemporaryDirectory() as folder:
            facts = os.path.join(folder, "facts.txt")
            script = os.path.join(folder, "dump.tcl")
            with open(script, "w") as handle:
                handle.write(DUMP % (os.path.abspath(odb), facts))
            print(f"check: reading {odb}")
            subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
            with open(facts) as handle:
                lines = handle.read().splitlines()
        self.insts, self.ports = {}, collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.drivers, self.loads = {}, collections.defaultdict(list)
        for line in lines:
            words = line.split("\t")
            kind = words[0]
            if kind == "micron":
                self.micron = int(words[1])
            elif kind in ("die", "core"):
                setattr(self, kind, [int(word) / self.micron for word in words[1:]])
            elif kind == "inst":
                name, master, block, orient, status, *box = words[1:]
                self.insts[name] = {"master": master, "block": block == "1", "orient": orient, "status": status,
                                    "box": [int(word) / self.micron for word in box]}
            elif kind == "pin":
                inst, pin, net, output = words[1:]
                self.pins[inst][pin] = net
                if output == "1":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif kind == "port":
                name, signal, direction, net, layer, *box = words[1:]
                self.ports[name].append({"signal": signal, "direction": direction, "net": net, "layer": layer,
                                         "box": [int(word) / self.micron for word in box]})
                if direction == "INPUT" and net:
                    self.drivers[net] = ("port", name)

    def area(self, names):
        return sum((self.insts[n]["box"][2] - self.insts[n]["box"][0]) * (self.insts[n]["box"][3] - self.insts[n]["box"][1])
                   for n in names)

    def back(self, net):
        """The driver of a net, looked through buffers and inverters."""
        while net in self.drivers:
            inst, pin = self.drivers[net]
            if inst == "port" or not re.match(r"(BUF|INV|HB)", self.insts[inst]["master"]):
                return inst, pin
            net = self.pins[inst]["A"]
        return None, None


def settings(config):
    found = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match[1]] = match[2]
    return found


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:6])}{' ...' if len(problems) > 6 else ''}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("placed", help="the placed database, or the flow's results folder that holds 3_place.odb")
    parser.add_argument("--floorplan", help="the database after the floorplan step (default: 2_1_floorplan.odb beside the flow's results)")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    args = parser.parse_args()
    config = settings(args.config)
    report = Report()
    try:
        folder = args.placed if os.path.isdir(args.placed) else RESULTS
        start = Layout(args.floorplan or os.path.join(folder, "2_1_floorplan.odb"))
        placed = Layout(os.path.join(args.placed, "3_place.odb") if os.path.isdir(args.placed) else args.placed)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    # Starting utilization and outline
    target = float(config["TAP_UTILIZATION"])
    cells = [n for n, i in start.insts.items() if not i["block"]]
    macros = [n for n, i in start.insts.items() if i["block"]]
    x0, y0, x1, y1 = start.core
    width, height = x1 - x0, y1 - y0
    utilization = 100 * (start.area(cells) + start.area(macros)) / (width * height)
    report.check("utilization", [] if abs(utilization - target) <= 1.0 else
                 [f"{utilization:.1f}% of the core at the floorplan, target {target:g}%"],
                 f"{utilization:.1f}% at the floorplan ({width:.2f} x {height:.2f} um core)")
    aspect = height / width
    report.check("outline", [] if abs(aspect - 1.5) <= 0.015 else [f"height over width {aspect:.3f}, not 1.5 (3:2, long edges west and east)"],
                 f"height over width {aspect:.3f}")
    in_place = [n for n, i in placed.insts.items() if i["master"] != "" and not re.match(r"(FILL|DECAP)", i["master"])]
    print(f"  placed utilization {100 * placed.area(in_place) / (width * height):.1f}% with taps and repair buffers")

    # Macro keep-outs
    halo_x, halo_y = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    blocks = {n: i for n, i in placed.insts.items() if i["block"]}
    problems = []
    for name, inst in placed.insts.items():
        if inst["block"]:
            continue
        a = inst["box"]
        for macro, other in blocks.items():
            b = other["box"]
            if a[0] < b[2] + halo_x and a[2] > b[0] - halo_x and a[1] < b[3] + halo_y and a[3] > b[1] - halo_y:
                problems.append(f"{name} within the keep-out of {macro}")
    for macro, inst in blocks.items():
        b = inst["box"]
        if b[0] < x0 or b[1] < y0 or b[2] > x1 or b[3] > y1:
            problems.append(f"{macro} outside the core")
        if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{macro} is {inst['status']}, not fixed")
        for other, second in blocks.items():
            c = second["box"]
            if other != macro and b[0] < c[2] and b[2] > c[0] and b[1] < c[3] and b[3] > c[1]:
                problems.append(f"{macro} overlaps {other}")
    report.check("keep-outs", problems, f"{len(blocks)} macros fixed in the core, no cell within {halo_x:g} x {halo_y:g} um of one")

    # Macro orientation by role
    problems = []
    banks = {n: i for n, i in blocks.items() if i["master"] == "fakeram_256x64"}
    east = [i for i in banks.values() if abs(i["box"][2] - x1) < 0.01]
    west = [i for i in banks.values() if abs(i["box"][2] - x1) >= 0.01]
    if len(banks) != 8 or len(east) != 4 or len(west) != 4:
        problems.append(f"{len(banks)} banks, {len(east)} of them flush with the east edge, not 8 in two columns of 4")
    problems += [f"east bank at y {i['box'][1]:.1f} is {i['orient']}, not R0" for i in east if i["orient"] != "R0"]
    problems += [f"west bank at y {i['box'][1]:.1f} is {i['orient']}, not MY" for i in west if i["orient"] != "MY"]
    if east and west:
        channel = min(i["box"][0] for i in east) - max(i["box"][2] for i in west)
        if not 13.0 <= channel <= 17.0:
            problems.append(f"channel between the bank columns {channel:.2f} um, not about 15")
    for name, inst in blocks.items():
        want = ORIENTATIONS.get(inst["master"])
        if inst["master"] == "fakeram7_64x28":
            want = "MY" if "seq_table" in name else "R0"
        if want and inst["orient"] != want:
            problems.append(f"{name} is {inst['orient']}, not {want}")
    report.check("orientation", problems, "banks R0 east and MY west, tables and memories facing their logic")

    # Pin sides and lanes
    problems, edges = [], {}
    dx0, dy0, dx1, dy1 = placed.die
    for name, shapes in placed.ports.items():
        if shapes[0]["signal"] in ("POWER", "GROUND"):
            continue
        box = shapes[0]["box"]
        side = ("west" if abs(box[0] - dx0) < 0.01 else "east" if abs(box[2] - dx1) < 0.01 else
                "south" if abs(box[1] - dy0) < 0.01 else "north" if abs(box[3] - dy1) < 0.01 else "inside")
        edges[name] = (side, box)
        want = next((edge for edge, group in (("west", WEST), ("east", EAST), ("north", NORTH), ("south", SOUTH))
                     if bus(name) in group), "none planned")
        if side != want:
            problems.append(f"{name} on the {side} edge, planned {want}")
    spans = {}
    for lane, names in LANES:
        ys = [(box[1] + box[3]) / 2 for name, (side, box) in edges.items() if bus(name) in names]
        spans[lane] = (min(ys), max(ys)) if ys else (0, 0)
    if not spans["fwd0"][0] > spans["fwd1"][1] > 0 or not spans["fwd1"][0] > spans["rev"][1]:
        problems.append("the west edge does not run fwd0, fwd1, rev from north to south")
    east_banks = sorted(i["box"][1:4:2] for i in east)
    gaps = [(low[1], high[0]) for low, high in zip(east_banks, east_banks[1:]) if high[0] - low[1] > 1.0]
    for name, (side, box) in edges.items():
        if bus(name) in EAST and gaps and not any(g[0] <= box[1] and box[3] <= g[1] for g in gaps):
            problems.append(f"{name} lies beside a bank, outside the gap at {gaps[0][0]:.1f} to {gaps[0][1]:.1f} um")
    report.check("pins", problems, f"{len(edges)} signal pins on their planned edges, lanes north to south")

    # Routing layers
    problems = []
    if config.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    for name, shapes in placed.ports.items():
        layers = {shape["layer"] for shape in shapes}
        if shapes[0]["signal"] in ("POWER", "GROUND"):
            if layers != {TOP_LAYER}:
                problems.append(f"supply {name} has pins on {sorted(layers)}, not only {TOP_LAYER}")
        elif any(int(layer[1:]) > int(TOP_LAYER[1:]) for layer in layers):
            problems.append(f"{name} has a pin on {sorted(layers)}")
    supplies = [name for name, shapes in placed.ports.items() if shapes[0]["signal"] in ("POWER", "GROUND")]
    if len(supplies) != 2:
        problems.append(f"supply ports {supplies}, not VDD and VSS")
    report.check("layers", problems, f"signals M2 to {TOP_LAYER}, supply pins on {TOP_LAYER}")

    # Scan flops
    flops = {n: i for n, i in placed.insts.items() if re.match(r"(SDF|DFF|DHL|DLL)", i["master"])}
    scan = {n for n, i in flops.items() if i["master"].startswith("SDF")}
    plain = [n for n in flops if n not in scan]
    problems = [f"{n} ({flops[n]['master']}) has no scan twin" for n in plain if not flops[n]["master"].startswith("DFFASR")]
    report.check("scan flops", problems, f"{len(scan)} scan flops, {len(plain)} reset synchronizer flops without scan")

    # Scan chains: from each scan_out back to its scan_in, one clock domain each
    problems, seen = [], set()
    for index, domain in CHAINS.items():
        port = f"scan_out[{index}]"
        inst, pin = placed.back(placed.ports[port][0]["net"]) if port in placed.ports else (None, None)
        length, domains = 0, set()
        while inst in scan and pin == "QN" and inst not in seen:
            seen.add(inst)
            length += 1
            clock, _ = placed.back(placed.pins[inst]["CLK"])
            while clock in placed.insts and placed.insts[clock]["master"].startswith("ICG"):
                clock, _ = placed.back(placed.pins[clock]["CLK"])
            domains.add(re.sub(r"^u_(\w+)_mux\..*", r"\1", clock or "none"))
            if placed.back(placed.pins[inst]["SE"]) != ("port", "scan_en"):
                problems.append(f"{inst} has its scan enable from elsewhere than scan_en")
            inst, pin = placed.back(placed.pins[inst].get("SI", ""))
        if (inst, pin) != ("port", f"scan_in[{index}]"):
            problems.append(f"chain {index} does not reach scan_in[{index}] ({length} flops, stopped at {inst})")
        if domains != {domain}:
            problems.append(f"chain {index} runs on {sorted(domains)}, planned {domain}")
        print(f"  chain {index}: {length} flops on {'/'.join(sorted(domains))}")
    problems += [f"{n} is on no chain" for n in sorted(scan - seen)]
    report.check("scan chains", problems, f"16 chains hold all {len(seen)} scan flops")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
