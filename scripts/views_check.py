#!/usr/bin/env python3
"""Hand-off views read back

Shown to fail with --inject tests/cases/checks/views_model_missing_arc.tcl, which disables the timing model's arcs
into rec_valid in each model session, so that the port is timed in the flat block only, and with --inject
tests/cases/checks/views_output_sign.tcl, which adds the reference arrival to the output delays (make views-check-fault).
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb

import sta_session

ROOT = sta_session.ROOT
TECH_LEF = os.path.join(sta_session.PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CORNERS = {"ss": "slow", "ff": "fast"}
MODES = ["func", "shift"]
TOLERANCE = 3.0
JUDGED = ["setup", "hold", "clock-to-output late"]
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]

ABSTRACT = r"""
read_lef {%(tech)s}
read_lef {%(lef)s}
set master [[ord::get_db] findMaster dendera_tap]
set out [open {%(dump)s} w]
puts $out "size\t[$master getWidth]\t[$master getHeight]\t[$master getType]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $out [join [list pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    puts $out [join [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $out
"""

# Slack at every port: with the constraints' derates, without them, and then with the port drivers as well
# Inputs give setup and hold, outputs the late and the early clock-to-output.
PORTS = r"""
proc dump_ports {path} {
    set out [open $path w]
    foreach port [get_ports *] {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
        puts $out [join [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min] $loads] \t]
    }
    close $out
}
dump_ports {%(dump)s.ocv}
unset_timing_derate
dump_ports {%(dump)s}
%(drive)s
dump_ports {%(dump)s.drivers}
"""

# The mode's own constraints on the routed block, as the views read them, with the port drivers held back
# OpenSTA keeps a driving cell once it is set, so the drivers are recorded while the constraints are read and applied
# for the last table only.
PROJECT = r"""
read_db {%(database)s}
suppress_message STA 1212
%(liberty)sread_spef {%(spef)s}
rename set_driving_cell apply_driving_cell
set drivers {}
proc set_driving_cell {args} {
    lappend ::drivers $args
}
set ::clock_tree_built 1
source {%(sdc)s}
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "reference [lindex [split $key ,] 0] [get_full_name $pin]"
}
"""

REPLAY = """rename set_driving_cell {}
rename apply_driving_cell set_driving_cell
foreach command $drivers {
    set_driving_cell {*}$command
}"""


def run_tool(command, script, folder, name):
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command + [path], stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode or errors:
        raise RuntimeError(f"{name}: {'; '.join(errors[:3]) or f'exit {result.returncode}'} (see {log})")
    print(f"views-check: {name} read in {time.time() - started:.0f} s", flush=True)
    return text


def sta(script, folder, name):
    return run_tool(["sta", "-no_splash", "-threads", "1", "-exit"], script, folder, name)


def openroad(script, folder, name):
    return run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], script, folder, name)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_abstract(views, manifest, folder, problems):
    """The abstract against the kit's technology LEF: outline, pins, supply pins and blockages."""
    dump = os.path.join(folder, "abstract.tsv")
    script = ABSTRACT % {"tech": TECH_LEF, "lef": os.path.join(views, "dendera_tap.lef"), "dump": dump}
    openroad(script, folder, "abstract")
    pins, supplies, blocked, size = {}, {}, {layer: kdb.Region() for layer in BLOCKED_LAYERS}, None
    shapes = {layer: kdb.Region() for layer in BLOCKED_LAYERS}
    with open(dump) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "size":
                size = (int(words[1]), int(words[2]), words[3])
                continue
            box = kdb.Box(*(int(value) for value in words[-4:]))
            layer = words[-5]
            if words[0] == "obs":
                if layer not in blocked:
                    problems.append(f"abstract: blockage on {layer}, outside M1 to M7")
                    continue
                blocked[layer].insert(box)
            else:
                name, kind = words[1], words[2]
                (supplies if kind in ("POWER", "GROUND") else pins).setdefault(name, []).append((layer, box, kind))
                if layer in shapes:
                    shapes[layer].insert(box)
    if size is None:
        problems.append("abstract: no macro dendera_tap")
        return {}
    width, height, kind = size
    outline = kdb.Box(0, 0, width, height)
    expected = tuple(round(1000 * value) for value in manifest["outline_um"])
    print(f"views-check: abstract {width / 1000} x {height / 1000} um, class {kind}, {len(pins)} signal pins, "
          f"supplies {', '.join(f'{name} {len(boxes)} shapes' for name, boxes in sorted(supplies.items()))}")
    if (width, height) != expected or kind != "BLOCK":
        problems.append(f"abstract: {kind} {width} x {height} nm against the database's {expected}")

    # Signal pins on M4 and M5 at the edge
    for name, boxes in pins.items():
        for layer, box, _ in boxes:
            on_edge = box.left == 0 or box.bottom == 0 or box.right == width or box.top == height
            if layer not in SIGNAL_LAYERS or not on_edge:
                problems.append(f"abstract: pin {name} on {layer} at {box} is not an edge pin on M4 or M5")

    # Supply pins on M7 only
    for name in ("VDD", "VSS"):
        boxes = supplies.get(name, [])
        if not boxes or any(layer != SUPPLY_LAYER for layer, _, _ in boxes):
            problems.append(f"abstract: {name} needs its straps as pin shapes on {SUPPLY_LAYER}, has "
                            f"{sorted(set(layer for layer, _, _ in boxes)) or 'none'}")

    # Blockages cover each layer except the pins and their spacing
    for layer in BLOCKED_LAYERS:
        covered = blocked[layer].merged()
        if covered.is_empty():
            problems.append(f"abstract: no blockage on {layer}")
            continue
        over_pins = (covered & shapes[layer]).area()
        outside = (covered - kdb.Region(outline)).area()
        spacing = 72
        open_area = (kdb.Region(outline) - covered - shapes[layer].sized(spacing)).area()
        if over_pins or outside or open_area:
            problems.append(f"abstract: {layer} blockage covers {over_pins / 1e6:.3f} um2 of pins, "
                            f"{outside / 1e6:.3f} um2 outside the outline, leaves {open_area / 1e6:.3f} um2 open")
    return pins


def wrapper(model, path):
    """A top module with the model's ports, as the chip would instantiate it."""
    with open(model) as handle:
        text = handle.read()
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = re.findall(r'^    (pin|bus)\("(\w+)"\) \{\n(?:\s*bus_type : \w+;\n)?\s*direction : (\w+);', text, re.M)
    declarations, connections = [], []
    for group, name, direction in ports:
        vector = f"[{widths[name][0]}:{widths[name][1]}] " if group == "bus" else ""
        declarations.append(f"  {direction} {vector}{name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as handle:
        handle.write("module dendera_tap_context (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write("  dendera_tap u_tap (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    return len(ports)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, direction, late, early, loads = line.rstrip("\n").split("\t")
            slacks[name] = (direction, late, early, int(loads))
    return slacks


def number(text):
    return None if text.upper() in ("INF", "-INF", "") or abs(float(text)) > 1e20 else float(text)


def differences(flat, model, skip):
    """Model minus flat slack at each port, by check: {check: [(difference, port)]}."""
    found = {}
    for name, (direction, flat_late, flat_early, loads) in sorted(flat.items()):
        if name in skip:
            continue
        if not loads:
            found.setdefault("unread", []).append((0.0, name))
            continue
        if name not in model:
            found.setdefault("missing", []).append((0.0, name))
            continue
        _, model_late, model_early, _ = model[name]
        checks = ("setup", "hold") if direction == "input" else ("clock-to-output late", "clock-to-output early")
        for check, flat_text, model_text in zip(checks, (flat_late, flat_early), (model_late, model_early)):
            flat_value, model_value = number(flat_text), number(model_text)
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                found.setdefault("timed on one side", []).append((0.0, f"{name} {check}"))
                continue
            found.setdefault(check, []).append((model_value - flat_value, name))
    return found


def constrained_ports(sdc):
    """Clock ports, ports held by case analysis, and ports bounded by set_max_delay."""
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, re.M))
    constants = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text, re.M))
    bounded = set()
    for line in re.findall(r"^set_max_delay .*-from .*$", text, re.M):
        bounded |= set(re.findall(r"get_ports \{(\S+)\}", line))
    return clocks | constants, bounded


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare the models with flat timing.")
    parser.add_argument("views", nargs="?", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--inject", help="Tcl sourced in every model session, to make a bad input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "views"))
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    os.makedirs(args.build, exist_ok=True)
    problems, rows = [], []

    # Check the manifest
    manifest_path = os.path.join(views, "manifest.json")
    if not os.path.isfile(manifest_path) or (args.inject and not os.path.isfile(args.inject)):
        print(f"views-check: missing {manifest_path if not os.path.isfile(manifest_path) else args.inject}")
        print("FAIL views read-back")
        return 1
    with open(manifest_path) as handle:
        manifest = json.load(handle)
    print(f"views-check: {views}, built at commit {manifest['commit']} from {manifest['results']}")
    for entry in manifest["files"]:
        path = os.path.join(views, entry["name"])
        if not os.path.isfile(path) or digest(path) != entry["sha256"]:
            problems.append(f"manifest: {entry['name']} is missing or differs from its checksum")
    database = os.path.join(manifest["results"], "6_final.odb")
    if not os.path.isfile(database) or digest(database) != manifest["sources"]["6_final.odb"]:
        problems.append(f"manifest: the routed database {database} is missing or differs from its checksum")
    kinds = {entry["kind"] for entry in manifest["files"]}
    for kind in ("layout", "abstract", "netlist", "parasitics", "constraints", "timing model"):
        if kind not in kinds:
            problems.append(f"manifest: no {kind}")

    # Read the abstract with the kit's technology
    try:
        check_abstract(views, manifest, args.build, problems)
    except (OSError, RuntimeError, ValueError) as error:
        problems.append(f"abstract: {error}")

    # Time the flat block and the model in each mode and corner
    for label, corner in CORNERS.items():
        liberty = "".join(f"read_liberty {{{path}}}\n" for path in sta_session.liberty_files(corner))
        spef = os.path.join(views, f"dendera_tap_{label}.spef")
        for mode in MODES:
            delivered = os.path.join(views, f"dendera_tap_{mode}_{label}.sdc")

            # Split the port drivers off the constraints
            # The models are written with ideal ports, so both sides are compared so first, and with drivers after.
            with open(delivered) as handle:
                lines = handle.read().splitlines()
            sdc = os.path.join(args.build, f"ideal_{mode}_{label}.sdc")
            drivers = os.path.join(args.build, f"drivers_{mode}_{label}.sdc")
            with open(sdc, "w") as handle:
                handle.write("\n".join(line for line in lines if not line.startswith("set_driving_cell")) + "\n")
            with open(drivers, "w") as handle:
                handle.write("\n".join(line for line in lines if line.startswith("set_driving_cell")) + "\n")
            model = os.path.join(views, f"dendera_tap_{mode}_{label}.lib")
            print(f"views-check: {mode} mode at {manifest['corners'][label]}", flush=True)
            try:
                # Flat: the routed block with the mode's own constraints
                flat_dump = os.path.join(args.build, f"flat_{mode}_{label}.tsv")
                script = PROJECT % {"database": database, "liberty": liberty, "spef": spef,
                                    "sdc": os.path.join(ROOT, "constraints", f"{mode}.sdc")}
                log = openroad(script + PORTS % {"dump": flat_dump, "drive": REPLAY}, args.build, f"flat_{mode}_{label}")
                chosen = dict(re.findall(r"^reference (\S+) (\S+)$", log, re.M))

                # Model: one instance in a context, the standalone constraints
                context = os.path.join(args.build, f"context_{mode}_{label}.v")
                count = wrapper(model, context)
                model_dump = os.path.join(args.build, f"model_{mode}_{label}.tsv")
                script = liberty + (f"read_liberty {{{model}}}\n"
                                    f"read_verilog {{{context}}}\n"
                                    "link_design dendera_tap_context\n"
                                    f"read_sdc {{{sdc}}}\n"
                                    f"set views_sdc {{{delivered}}}\n")
                if args.inject:
                    script += f"source {{{os.path.abspath(args.inject)}}}\n"
                    print(f"views-check: sourcing {args.inject}")
                sta(script + PORTS % {"dump": model_dump, "drive": f"source {{{drivers}}}"}, args.build,
                    f"model_{mode}_{label}")
                flat, modelled = read_slacks(flat_dump), read_slacks(model_dump)
            except (OSError, RuntimeError, KeyError, ValueError) as error:
                problems.append(f"{mode} {label}: {error}")
                continue

            # Compare the reference registers
            written = dict(re.findall(r"^# reference (\S+) -m(?:in|ax) \S+ at (\S+)$", "\n".join(lines), re.M))
            print(f"views-check: {mode} {label}: reference registers "
                  f"{', '.join(f'{clock} {pin}' for clock, pin in sorted(chosen.items())) or 'none'}")
            if written != chosen:
                problems.append(f"{mode} {label}: the standalone SDC counts from {written or 'no register'}, "
                                f"the mode's own constraints from {chosen or 'no register'}")

            # Compare every port that has a budget
            # Reset ports are bounded by set_max_delay -ignore_clock_latency, which no model arc can carry.
            skip, bounded = constrained_ports(sdc)
            nominal = differences(flat, modelled, skip | bounded)
            derated = differences(read_slacks(flat_dump + ".ocv"), read_slacks(model_dump + ".ocv"), skip | bounded)
            driven = differences(read_slacks(flat_dump + ".drivers"), read_slacks(model_dump + ".drivers"),
                                 skip | bounded)
            compared = sum(len(nominal.get(check, [])) for check in JUDGED)
            unread = " ".join(name for _, name in nominal.get("unread", []))
            print(f"views-check: {mode} {label}: {count} model ports and buses, {compared} slacks compared; not compared: "
                  f"bounded {' '.join(sorted(bounded)) or 'none'}, unread {unread or 'none'}")
            for check in ("missing", "timed on one side"):
                for _, name in nominal.get(check, []):
                    problems.append(f"{mode} {label}: {name} {check}")
            for check in JUDGED:
                found = sorted(nominal.get(check, []), key=lambda item: -abs(item[0]))
                if not found:
                    problems.append(f"{mode} {label}: no {check} compared")
                    continue
                for difference, name in found:
                    if abs(difference) > TOLERANCE:
                        problems.append(f"{mode} {label}: {name} {check} {difference:+.1f} ps model against flat")
            for check in JUDGED + ["clock-to-output early"]:
                for table, values in (("ideal", nominal), ("5% OCV", derated), ("drivers", driven)):
                    found = sorted(values.get(check, []), key=lambda item: -abs(item[0]))
                    if found:
                        rows.append((mode, label, check, table, found[0][0], found[0][1],
                                     sum(1 for item in found if abs(item[0]) > TOLERANCE), len(found)))

    # Print the table
    print(f"{'mode':<6}{'corner':<7}{'check':<23}{'timing':<8}{'worst':>8}{'over':>6}{'ports':>6}  port")
    for mode, label, check, table, difference, name, over, count in rows:
        print(f"{mode:<6}{label:<7}{check:<23}{table:<8}{difference:>8.1f}{over:>6}{count:>6}  {name}")
    print(f"worst: model minus flat slack (ps); over: ports beyond {TOLERANCE:.1f} ps. Judged: {', '.join(JUDGED)}, "
          "ideal: ports without drivers and no derates, as the models are written; 5% OCV: the constraints' derates; "
          "drivers: the constraints' port drivers added to ideal. The model holds one clock-to-output arc and no OCV.")
    for problem in problems[:40]:
        print(f"views-check: {problem}")
    if len(problems) > 40:
        print(f"views-check: {len(problems) - 40} more")
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"{verdict} views read-back (models within {TOLERANCE:.1f} ps of flat timing, slow and fast corners)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
