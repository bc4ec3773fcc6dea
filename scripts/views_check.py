#!/usr/bin/env python3
"""Hand-off views read back

Shown to fail with --inject tests/cases/checks/views_output_sign.tcl, which adds the reference arrival to the output
delays (make views-check-fault), with --drop-arc shift_ss:scan_out[1]:test_clk, which removes that arc from a copy of
the views (make views-check-missing-arc), and with --inject-sdc tests/cases/checks/views_sdc_resolved_pin.tcl, which
resolves one reference pin of the block's constraints into a number (make views-check-sdc-fault). With --inject
tests/cases/checks/views_model_missing_arc.tcl, which disables the model's arcs into rec_valid, it fails too.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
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
SDC_TOLERANCE = 0.5
JUDGED = ["setup", "hold", "clock-to-output late"]
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
GATES = os.path.join(ROOT, "flow", "views_gates.tcl")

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
# Inputs give setup and hold, outputs the late and the early clock-to-output. The last column is the value that
# constant propagation gives the port's net.
DUMP = r"""
proc dump_ports {path} {
    set out [open $path w]
    foreach port [get_ports *] {
        set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
        set value [expr {[llength $pins] ? [sta::pin_sim_logic_value [lindex $pins 0]] : "-"}]
        puts $out [join [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min] [llength $pins] $value] \t]
    }
    close $out
}
"""

PORTS = r"""
dump_ports {%(dump)s.ocv}
unset_timing_derate
dump_ports {%(dump)s}
%(drive)s
dump_ports {%(dump)s.drivers}
"""

# Derates again on top of the drivers, as at sign-off
SIGNOFF = r"""
set in [open {%(written)s}]
while {[gets $in line] >= 0} {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
    }
}
close $in
dump_ports {%(dump)s.signoff}
"""

# The mode's own constraints on the routed block, as the views read them, with the port drivers held back
# OpenSTA keeps a driving cell once it is set, so the drivers are recorded while the constraints are read and applied
# for the last table only. The derates are written out to be set again after the drivers.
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
source {%(gates)s}
views_release_gates
write_sdc -no_timestamp -digits 4 {%(written)s}
"""

REPLAY = """rename set_driving_cell {}
rename apply_driving_cell set_driving_cell
foreach command $drivers {
    set_driving_cell {*}$command
}"""

# The flat block from the hand-off netlist and SPEF with the block's constraints
BLOCK = r"""
%(liberty)sread_verilog {%(netlist)s}
link_design dendera_tap
read_spef {%(spef)s}
set block_sdc {%(sdc)s}
set context_sdc {%(context)s}
set check_folder {%(folder)s}
%(inject)sread_sdc $block_sdc
%(after)s%(dump_proc)s
dump_ports {%(dump)s}
"""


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
            name, direction, late, early, loads, value = line.rstrip("\n").split("\t")
            slacks[name] = (direction, late, early, int(loads), value)
    return slacks


def number(text):
    return None if text.upper() in ("INF", "-INF", "") or abs(float(text)) > 1e20 else float(text)


def timed(entry):
    """A port has a timed path when it carries no constant and either of its slacks is finite."""
    _, late, early, loads, value = entry
    return bool(loads) and value not in ("0", "1") and (number(late) is not None or number(early) is not None)


def pin_blocks(text):
    """Each pin's name and the text of its group, up to the next pin or bus."""
    starts = [(match.start(), match.group(2)) for match in re.finditer(r'^\s*(pin|bus)\("([^"]+)"\) \{', text, re.M)]
    return [(name, text[start:end]) for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)])]


def model_arcs(model):
    """Arcs of a timing model by port: its own timing groups, and the groups that name it as related pin."""
    with open(model) as handle:
        text = handle.read()
    arcs = {}
    for name, block in pin_blocks(text):
        groups = block.count("timing() {")
        if groups:
            arcs[name] = arcs.get(name, 0) + groups
        for related in re.findall(r'related_pin : "([^"]+)";', block):
            arcs[related] = arcs.get(related, 0) + 1
    return arcs, text.count("timing() {")


def drop_arc(views, spec, folder):
    """A copy of the views with one arc removed from one model, and the manifest's checksum to match."""
    case, port, related = spec.split(":")
    copy = os.path.join(folder, "views")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    model = f"dendera_tap_{case}.lib"
    for name in os.listdir(views):
        if name not in (model, "manifest.json"):
            os.symlink(os.path.join(views, name), os.path.join(copy, name))
    with open(os.path.join(views, model)) as handle:
        text = handle.read()
    block = next((block for name, block in pin_blocks(text) if name == port), None)
    group = re.search(r'^(\s*)timing\(\) \{\n\s*related_pin : "' + re.escape(related) + r'";\n.*?^\1\}\n', block or "",
                      re.M | re.S)
    if not group:
        raise RuntimeError(f"{model} has no arc from {related} to {port}")
    start = text.index(block)
    text = text[:start] + block.replace(group.group(0), "", 1) + text[start + len(block):]
    with open(os.path.join(copy, model), "w") as handle:
        handle.write(text)
    with open(os.path.join(views, "manifest.json")) as handle:
        manifest = json.load(handle)
    for entry in manifest["files"]:
        if entry["name"] == model:
            entry["sha256"] = digest(os.path.join(copy, model))
    with open(os.path.join(copy, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
    print(f"views-check: {copy} is a copy of the views without the arc from {related} to {port} in {model}")
    return copy


def differences(flat, model, ports):
    """Model minus flat slack at each port named, by check: {check: [(difference, port)]}."""
    found = {}
    for name in sorted(ports):
        direction, flat_late, flat_early, _, _ = flat[name]
        if name not in model:
            found.setdefault("missing", []).append((0.0, name))
            continue
        _, model_late, model_early, _, _ = model[name]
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
    """Clock ports, and ports bounded by set_max_delay."""
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, re.M))
    bounded = set()
    for line in re.findall(r"^set_max_delay .*-from .*$", text, re.M):
        bounded |= set(re.findall(r"get_ports \{(\S+)\}", line))
    return clocks, bounded


def time_case(views, manifest, database, mode, label, args):
    """The four sessions of one mode and corner: flat, model, and the block's constraints on the netlist."""
    folder = args.build
    liberty = "".join(f"read_liberty {{{path}}}\n" for path in sta_session.liberty_files(CORNERS[label]))
    spef = os.path.join(views, f"dendera_tap_{label}.spef")
    block_sdc = os.path.join(views, f"dendera_tap_{mode}_{label}.sdc")
    context_sdc = os.path.join(views, f"dendera_tap_{mode}_{label}.context.sdc")
    model = os.path.join(views, f"dendera_tap_{mode}_{label}.lib")
    case = f"{mode}_{label}"

    # Take the port drivers from the block's constraints
    # The models are written with ideal ports, so both sides are compared so first, and with drivers after.
    with open(block_sdc) as handle:
        drivers_text = "\n".join(line for line in handle.read().splitlines() if line.startswith("set_driving_cell"))
    drivers = os.path.join(folder, f"drivers_{case}.sdc")
    with open(drivers, "w") as handle:
        handle.write(drivers_text + "\n")
    with open(context_sdc) as handle:
        context_lines = handle.read().splitlines()

    # Flat: the routed block with the mode's own constraints
    flat_dump = os.path.join(folder, f"flat_{case}.tsv")
    written = os.path.join(folder, f"flat_{case}.sdc")
    script = PROJECT % {"database": database, "liberty": liberty, "spef": spef, "gates": GATES, "written": written,
                        "sdc": os.path.join(ROOT, "constraints", f"{mode}.sdc")}
    script += DUMP + PORTS % {"dump": flat_dump, "drive": REPLAY} + SIGNOFF % {"written": written, "dump": flat_dump}
    log = openroad(script, folder, f"flat_{case}")
    chosen = dict(re.findall(r"^reference (\S+) (\S+)$", log, re.M))
    gates = [line for line in log.splitlines() if line.startswith("gates:")]

    # Model: one instance in a context, on the models' context
    context = os.path.join(folder, f"context_{case}.v")
    count = wrapper(model, context)
    model_dump = os.path.join(folder, f"model_{case}.tsv")
    script = liberty + (f"read_liberty {{{model}}}\n"
                        f"read_verilog {{{context}}}\n"
                        "link_design dendera_tap_context\n"
                        f"read_sdc {{{context_sdc}}}\n"
                        f"set views_sdc {{{context_sdc}}}\n")
    if args.inject:
        script += f"source {{{os.path.abspath(args.inject)}}}\n"
        print(f"views-check: {case}: sourcing {args.inject}")
    sta(script + DUMP + PORTS % {"dump": model_dump, "drive": f"source {{{drivers}}}"}, folder, f"model_{case}")

    # Block: the hand-off netlist and SPEF with the block's constraints
    block_dump = os.path.join(folder, f"block_{case}.tsv")
    inject = ""
    if args.inject_sdc:
        inject = f"source {{{os.path.abspath(args.inject_sdc)}}}\n"
        print(f"views-check: {case}: sourcing {args.inject_sdc} ahead of the block's constraints")
    script = BLOCK % {"liberty": liberty, "netlist": os.path.join(views, "dendera_tap.v"), "spef": spef,
                      "sdc": block_sdc, "context": context_sdc, "folder": os.path.abspath(folder), "inject": inject, "after": "",
                      "dump_proc": DUMP,
                      "dump": block_dump}
    sta(script, folder, f"block_{case}")

    # Resolved: the same with the models' context, its clock gates freed and the drivers, for the record
    resolved_dump = os.path.join(folder, f"resolved_{case}.tsv")
    script = BLOCK % {"liberty": liberty, "netlist": os.path.join(views, "dendera_tap.v"), "spef": spef,
                      "sdc": context_sdc, "context": context_sdc, "folder": os.path.abspath(folder), "inject": "",
                      "after": f"source {{{GATES}}}\nviews_release_gates\nsource {{{drivers}}}\n", "dump_proc": DUMP,
                      "dump": resolved_dump}
    sta(script, folder, f"resolved_{case}")
    return {"chosen": chosen, "gates": gates, "count": count, "context_lines": context_lines,
            "flat": flat_dump, "model": model_dump, "block": block_dump, "resolved": resolved_dump}


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare the models with flat timing.")
    parser.add_argument("views", nargs="?", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--inject", help="Tcl sourced in every model session, to make a bad input")
    parser.add_argument("--inject-sdc", help="Tcl sourced ahead of the block's constraints, to make a bad input")
    parser.add_argument("--drop-arc", help="MODE_CORNER:PORT:RELATED, an arc removed from a copy of the views")
    parser.add_argument("--only", help="MODE_CORNER cases to time, separated by commas")
    parser.add_argument("--jobs", type=int, default=3, help="cases timed at a time, one single-thread session each")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "views"))
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    os.makedirs(args.build, exist_ok=True)
    problems, rows, summary = [], [], []

    # Check the inputs
    manifest_path = os.path.join(views, "manifest.json")
    missing = [path for path in (manifest_path, args.inject, args.inject_sdc) if path and not os.path.isfile(path)]
    if missing:
        print(f"views-check: missing {', '.join(missing)}")
        print("FAIL views read-back")
        return 1
    if args.drop_arc:
        try:
            views = drop_arc(views, args.drop_arc, args.build)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"views-check: {error}")
            print("FAIL views read-back")
            return 1
        manifest_path = os.path.join(views, "manifest.json")
    cases = [(mode, label) for label in CORNERS for mode in MODES]
    if args.only:
        wanted = args.only.split(",")
        unknown = [case for case in wanted if case not in {f"{mode}_{label}" for mode, label in cases}]
        if unknown:
            print(f"views-check: no case {', '.join(unknown)}")
            print("FAIL views read-back")
            return 1
        cases = [(mode, label) for mode, label in cases if f"{mode}_{label}" in wanted]

    # Check the manifest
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
    for kind in ("layout", "abstract", "netlist", "parasitics", "constraints", "model context", "timing model"):
        if kind not in kinds:
            problems.append(f"manifest: no {kind}")

    # Read the abstract with the kit's technology
    try:
        check_abstract(views, manifest, args.build, problems)
    except (OSError, RuntimeError, ValueError) as error:
        problems.append(f"abstract: {error}")

    # Time each mode and corner
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(time_case, views, manifest, database, mode, label, args): (mode, label)
                   for mode, label in cases}
        for future in concurrent.futures.as_completed(futures):
            mode, label = futures[future]
            try:
                results[(mode, label)] = future.result()
            except (OSError, RuntimeError, KeyError, ValueError, subprocess.SubprocessError) as error:
                problems.append(f"{mode} {label}: {error}")

    for mode, label in cases:
        if (mode, label) not in results:
            continue
        result = results[(mode, label)]
        print(f"views-check: {mode} mode at {manifest['corners'][label]}")
        for line in result["gates"]:
            print(f"views-check: {mode} {label}: {line}")
        try:
            flat, modelled = read_slacks(result["flat"]), read_slacks(result["model"])
            block, signed = read_slacks(result["block"]), read_slacks(result["flat"] + ".signoff")
            arcs, model_arc_count = model_arcs(os.path.join(views, f"dendera_tap_{mode}_{label}.lib"))
        except (OSError, ValueError) as error:
            problems.append(f"{mode} {label}: {error}")
            continue

        # Compare the reference registers
        written = dict(re.findall(r"^# reference (\S+) -m(?:in|ax) \S+ at (\S+)$", "\n".join(result["context_lines"]),
                                  re.M))
        chosen = result["chosen"]
        print(f"views-check: {mode} {label}: reference registers "
              f"{', '.join(f'{clock} {pin}' for clock, pin in sorted(chosen.items())) or 'none'}")
        if written != chosen:
            problems.append(f"{mode} {label}: the models' context counts from {written or 'no register'}, "
                            f"the mode's own constraints from {chosen or 'no register'}")

        # Check that every port timed flat has an arc in the model
        # A clock port's slack is that of every path it clocks, and a bounded port's is a set_max_delay that ignores
        # clock latency, so their values are not compared; they need their arcs all the same.
        clocks, bounded = constrained_ports(os.path.join(args.build, f"flat_{mode}_{label}.sdc"))
        timed_ports = {name for name, entry in flat.items() if timed(entry)}
        untimed = sorted(set(flat) - timed_ports)
        for name in sorted(timed_ports):
            if not arcs.get(name):
                problems.append(f"{mode} {label}: {name} has a timed path in flat timing and no arc in the model")
        uncompared = sorted(timed_ports & (clocks | bounded))
        compared_ports = timed_ports - clocks - bounded
        print(f"views-check: {mode} {label}: {result['count']} model ports and buses, {len(timed_ports)} ports timed "
              f"flat, {sum(1 for name in timed_ports if not arcs.get(name))} of them without an arc in the model; "
              f"arcs checked but values not compared: {' '.join(uncompared) or 'none'}; no timed path flat: "
              f"{' '.join(untimed) or 'none'}")
        untimed_with_arcs = [name for name in untimed if arcs.get(name)]
        if untimed_with_arcs:
            print(f"views-check: {mode} {label}: model arcs at ports without a flat path: {' '.join(untimed_with_arcs)}")

        # Compare every other timed port
        nominal = differences(flat, modelled, compared_ports)
        derated = differences(read_slacks(result["flat"] + ".ocv"), read_slacks(result["model"] + ".ocv"),
                              compared_ports)
        driven = differences(read_slacks(result["flat"] + ".drivers"), read_slacks(result["model"] + ".drivers"),
                             compared_ports)
        compared = sum(len(nominal.get(check, [])) for check in JUDGED)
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

        # Compare the block's constraints with the mode's own under sign-off conditions, at every port
        worst, sdc_compared = (0.0, "none"), 0
        resolved = read_slacks(result["resolved"])
        context_worst = max(((number(resolved[name][index]) - number(entry[index]), f"{name} {side}")
                             for name, entry in signed.items() if name in resolved and entry[4] not in ("0", "1")
                             for index, side in ((1, "late"), (2, "early"))
                             if number(entry[index]) is not None and number(resolved[name][index]) is not None),
                            key=lambda item: abs(item[0]), default=(0.0, "none"))
        for name, (direction, late, early, _, value) in sorted(signed.items()):
            if value in ("0", "1"):
                continue
            if name not in block:
                if number(late) is not None or number(early) is not None:
                    problems.append(f"{mode} {label}: {name} is timed flat and not in the netlist")
                continue
            for side, flat_text, block_text in (("late", late, block[name][1]), ("early", early, block[name][2])):
                flat_value, block_value = number(flat_text), number(block_text)
                if flat_value is None and block_value is None:
                    continue
                if flat_value is None or block_value is None:
                    problems.append(f"{mode} {label}: {name} {side} slack timed on one side with the block's "
                                    "constraints")
                    continue
                sdc_compared += 1
                difference = block_value - flat_value
                if abs(difference) >= abs(worst[0]):
                    worst = (difference, f"{name} {side}")
                if abs(difference) > SDC_TOLERANCE:
                    problems.append(f"{mode} {label}: {name} {side} slack {difference:+.1f} ps with the block's "
                                    "constraints against the mode's own")
        summary.append((mode, label, result["count"], len(timed_ports), compared, model_arc_count, sdc_compared,
                        worst, context_worst))
        if not sdc_compared:
            problems.append(f"{mode} {label}: no slack compared with the block's constraints")

    # Print the tables
    print(f"{'mode':<6}{'corner':<7}{'check':<23}{'timing':<8}{'worst':>8}{'over':>6}{'ports':>6}  port")
    for mode, label, check, table, difference, name, over, count in rows:
        print(f"{mode:<6}{label:<7}{check:<23}{table:<8}{difference:>8.1f}{over:>6}{count:>6}  {name}")
    print(f"worst: model minus flat slack (ps); over: ports beyond {TOLERANCE:.1f} ps. Judged: {', '.join(JUDGED)}, "
          "ideal: ports without drivers and no derates, as the models are written; 5% OCV: the constraints' derates; "
          "drivers: the constraints' port drivers added to ideal. The model holds one clock-to-output arc and no OCV.")
    print(f"{'mode':<6}{'corner':<7}{'timed':>6}{'arcs':>6}{'slacks':>8}  block's constraints against the mode's own")
    for mode, label, count, timed_count, compared, arc_count, sdc_compared, worst, context_worst in summary:
        print(f"{mode:<6}{label:<7}{timed_count:>6}{arc_count:>6}{compared:>8}  {sdc_compared} slacks, worst "
              f"{worst[0]:+.2f} ps at {worst[1]}; the models' context {context_worst[0]:+.1f} ps at {context_worst[1]}")
    print(f"timed: ports with a timed path in flat timing; arcs: timing groups in the model; slacks: model slacks "
          f"compared. The block's constraints are judged within {SDC_TOLERANCE} ps with 5% OCV, macro derates, BUFx4 "
          "drivers, 10 fF loads and SPEF; the models' context, resolved at the pins, is shown in the same conditions "
          "and not judged.")
    for problem in problems[:40]:
        print(f"views-check: {problem}")
    if len(problems) > 40:
        print(f"views-check: {len(problems) - 40} more")
    verdict = "FAIL" if problems or not rows or len(summary) != len(cases) else "PASS"
    print(f"{verdict} views read-back (models within {TOLERANCE:.1f} ps of flat timing, block's constraints within "
          f"{SDC_TOLERANCE} ps of the mode's own, {', '.join(f'{mode} {label}' for mode, label in cases)})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
