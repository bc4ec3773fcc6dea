#!/usr/bin/env python3
"""Hand-off views of the routed block"""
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
PLATFORM = sta_session.PLATFORM
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CORNERS = {"slow": ("ss", "SS (0.63 V, 100 C)"), "fast": ("ff", "FF (0.77 V, 0 C)")}
MODES = ["func", "shift"]
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
SOURCES = ["6_final.odb", "6_final.spef", "6_final.gds", "6_final.v"]
HELPERS = ["at_mean_arrival", "mean_clock_arrival", "clock_arrival", "-reference_pin", "source ", "$::env"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-modified" if changes.stdout.strip() else "")


def openroad(script, log, environment):
    """One openroad session on one thread; its log names the failure."""
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=5400)
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode or errors:
        raise RuntimeError(f"{os.path.basename(log)}: {'; '.join(errors[:3]) or f'exit {result.returncode}'}")
    print(f"views: {os.path.basename(log)} done in {time.time() - started:.0f} s", flush=True)
    return text


def spacing(layer):
    """The widest spacing that the technology LEF asks on a routing layer, in um."""
    with open(TECH_LEF) as handle:
        text = handle.read()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S).group(1)
    values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
    table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
    if table:
        values += [float(row.split()[-1]) for row in re.findall(r"WIDTH ([\d.\s]+)", table.group(1))]
    return max(values)


def rework_abstract(raw, final):
    """Block M1 to M7 over the whole outline except each pin and its spacing.

    write_abstract_lef blocks every occupied layer over the whole outline, the pins and the M7 supply straps too, and
    also blocks the implant layers. The chip needs to reach the edge pins from outside and to land on the straps.
    """
    with open(raw) as handle:
        text = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    unit = 1000
    outline = kdb.Region(kdb.Box(0, 0, round(width * unit), round(height * unit)))

    # Collect the pins' shapes by layer
    shapes = {layer: kdb.Region() for layer in BLOCKED_LAYERS}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in shapes:
                x1, y1, x2, y2 = (round(float(value) * unit) for value in words[1:5])
                shapes[layer].insert(kdb.Box(x1, y1, x2, y2))

    # Block each layer around its pins
    lines = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        keepout = shapes[layer].sized(round(spacing(layer) * unit))
        blocked = (outline - keepout).merged()
        lines.append(f"    LAYER {layer} ;")
        for polygon in blocked.each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                lines.append(f"      RECT {box.left / unit:.3f} {box.bottom / unit:.3f} "
                             f"{box.right / unit:.3f} {box.top / unit:.3f} ;")
    lines.append("  END")
    start = text.index("\n  OBS\n") + 1
    end = text.index("\n  END\nEND dendera_tap", start) + len("\n  END")
    with open(final, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[end:])
    pins = {layer: shapes[layer].count() for layer in BLOCKED_LAYERS if shapes[layer].count()}
    print(f"views: abstract {width} x {height} um, pin shapes by layer {pins}, M1 to M7 blocked around them")
    return width, height


def model_constraints(sdc, model_sdc):
    """The models' context, which has ideal ports.

    write_timing_model counts a port's driving cell into every arc from that port, so the chip's own driver would be
    counted a second time. Without it the arcs start at the pin, and the chip's driver loads the pin's capacitance.
    """
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    if len(kept) != len(lines):
        raise RuntimeError(f"{os.path.basename(sdc)}: {len(lines) - len(kept)} port drivers in the models' context")
    shutil.copyfile(sdc, model_sdc)


def supply_pins(model):
    """Give the model its supplies as power and ground pins.

    write_timing_model lists VDD and VSS as plain inputs, which a chip netlist would have to connect as signals.
    """
    with open(model) as handle:
        text = handle.read()
    voltage = re.search(r"nom_voltage\s*: ([\d.]+);", text).group(1)
    text = text.replace("  nom_voltage", f"  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0.0);\n  nom_voltage", 1)
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        plain = re.compile(rf'^    pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n    \}}\n', re.M)
        text, count = plain.subn(f'    pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}\n',
                                 text)
        if count != 1:
            raise RuntimeError(f"{os.path.basename(model)}: found {count} plain {name} pins")
    with open(model, "w") as handle:
        handle.write(text)


def static_pins(model, context):
    """Take the arcs off each port that the mode holds by case analysis.

    In shift mode the views hold scan_en on the scan flops' select rather than on the port, so write_timing_model
    gives the port the clock gates' enable checks. The chip holds scan_en at 1 while it shifts, as it holds test_mode,
    so neither port carries an arc.
    """
    with open(context) as handle:
        ports = re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", handle.read(), re.M)
    with open(model) as handle:
        text = handle.read()
    removed = 0
    for port in ports:
        pin = re.search(r'^    pin\("' + re.escape(port) + r'"\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n'
                        r'((?:      timing\(\) \{\n.*?^      \}\n)*)    \}\n', text, re.M | re.S)
        if not pin:
            raise RuntimeError(f"{os.path.basename(model)}: no input pin {port}")
        removed += pin.group(1).count("timing() {")
        text = text[:pin.start(1)] + text[pin.end(1):]
    with open(model, "w") as handle:
        handle.write(text)
    print(f"views: {os.path.basename(model)}: {removed} arcs taken off the ports held constant, {' '.join(ports)}")


def output_arcs(model):
    """Each output's capacitance and its clock-to-output and combinational arcs with their load axis."""
    with open(model) as handle:
        text = handle.read()
    arcs = []
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n\s*direction : output;\n\s*capacitance : ([\d.]+);\n(.*?)^    \}',
                           text, re.M | re.S):
        for group in re.finditer(r'related_pin : "([^"]+)";\n(?:\s*timing_sense : \w+;\n)?\s*timing_type : (\w+);'
                                 r'\n\s*cell_rise\(\w+\) \{\n\s*index_1\("([^"]+)"\);', pin.group(3)):
            related, kind, axis = group.groups()
            if kind not in ("rising_edge", "combinational"):
                raise RuntimeError(f"{os.path.basename(model)}: {pin.group(1)} has a {kind} arc")
            arcs.append({"port": pin.group(1), "capacitance": float(pin.group(2)), "related": related, "kind": kind,
                         "axis": [float(value) for value in axis.split(",")]})
    return arcs


def output_loads(arc):
    """The external loads of an arc's table: none, then the driving cell's own axis."""
    return [0.0] + arc["axis"][1:]


def interpolate(points, x):
    (x1, y1), (x2, y2) = next(((a, b) for a, b in zip(points, points[1:]) if x <= b[0]), points[-2:])
    return y1 + (y2 - y1) * (x - x1) / (x2 - x1)


def retime_outputs(model, arcs, timed, signed_load):
    """Replace each output arc's tables by the flat block's arrival and slew at the port.

    write_timing_model times the port without its external load and adds the load through the driving cell's table
    alone, so the wire between the output buffer and the pin is timed as if the load sat at the buffer. Where that
    wire is long, the arc came out early and its slew sharp. The new index is the pin's capacitance plus each load.
    """
    with open(model) as handle:
        text = handle.read()
    moved = []
    for arc in arcs:
        steps = timed[(arc["port"], arc["related"])]
        index = [arc["capacitance"] + load for load in output_loads(arc)]
        tables = {}
        for edge in ("rise", "fall"):
            arrivals = [step[edge][0] for step in steps]
            if any(later < earlier - 0.01 for earlier, later in zip(arrivals, arrivals[1:])):
                raise RuntimeError(f"{os.path.basename(model)}: {arc['port']} {edge} arrival falls with load: "
                                   f"{', '.join(f'{value:.2f}' for value in arrivals)}")
            tables[f"cell_{edge}"] = arrivals
            tables[f"{edge}_transition"] = [step[edge][1] for step in steps]
        pin = re.search(r'^    pin\("' + re.escape(arc["port"]) + r'"\) \{\n.*?^    \}', text, re.M | re.S)
        block = re.compile(r'^      timing\(\) \{\n\s*related_pin : "' + re.escape(arc["related"]) + r'";\n.*?^      \}',
                           re.M | re.S).search(text, pin.start(), pin.end()) if pin else None
        if not block:
            raise RuntimeError(f"{os.path.basename(model)}: no arc {arc['related']} to {arc['port']}")
        old = re.search(r'cell_rise\(\w+\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("([^"]+)"\);', block.group(0))
        old_points = list(zip((float(value) for value in old.group(1).split(",")),
                              (float(value) for value in old.group(2).split(","))))
        load = arc["capacitance"] + signed_load[arc["port"]]
        moved.append((interpolate(list(zip(index, tables["cell_rise"])), load) - interpolate(old_points, load),
                      arc["port"]))

        def table(match):
            values = ",".join(f"{value:.5f}" for value in tables[match.group(2)])
            axis = ",  ".join(f"{value:.5f}" for value in index)
            return f'{match.group(1)}index_1("{axis}");{match.group(3)}values("{values}");'
        group = re.sub(r'((cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{\n\s*)index_1\("[^"]+"\);'
                       r'(\n\s*)values\("[^"]+"\);', table, block.group(0))
        if group.count("index_1") != 4 or group == block.group(0):
            raise RuntimeError(f"{os.path.basename(model)}: {arc['port']} lacks its four tables")
        text = text[:block.start()] + group + text[block.end():]
    with open(model, "w") as handle:
        handle.write(text)
    worst = max(moved, key=lambda item: abs(item[0]))
    print(f"views: {os.path.basename(model)}: {len(arcs)} output arcs re-timed at {len(output_loads(arcs[0]))} loads, "
          f"the rise at the signed-off load moves by up to {worst[0]:+.1f} ps ({worst[1]})")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of a routed result folder.")
    parser.add_argument("results", help="folder with 6_final.odb, .spef, .gds and .v")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at a time, one thread each")
    args = parser.parse_args()

    # Check the inputs
    results = os.path.abspath(args.results)
    missing = [name for name in SOURCES if not os.path.isfile(os.path.join(results, name))]
    if missing:
        print(f"views: {results} lacks {', '.join(missing)}")
        print("FAIL views")
        return 1
    out = os.path.abspath(args.out)
    work = out + "_work"
    for folder in (out, work):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    source_commit = commit()
    print(f"views: from {results} at commit {source_commit}", flush=True)
    environment = dict(os.environ, PROJECT_HOME=ROOT, VIEWS_DB=os.path.join(results, "6_final.odb"),
                       VIEWS_SPEF=os.path.join(results, "6_final.spef"), VIEWS_SOURCE=results,
                       VIEWS_COMMIT=source_commit)

    # Copy the layout and the netlist
    files = []
    for source, name, kind in (("6_final.gds", "dendera_tap.gds", "layout"), ("6_final.v", "dendera_tap.v", "netlist")):
        shutil.copyfile(os.path.join(results, source), os.path.join(out, name))
        files.append({"name": name, "kind": kind})

    # Name the parasitics for each corner
    # The kit has one extraction rule set, so the routed SPEF serves both corners.
    for corner, (label, _) in CORNERS.items():
        name = f"dendera_tap_{label}.spef"
        shutil.copyfile(os.path.join(results, "6_final.spef"), os.path.join(out, name))
        files.append({"name": name, "kind": "parasitics", "corner": label})

    # Write the abstract, then the constraints of each mode and corner
    def session(script, log, **settings):
        return openroad(os.path.join(ROOT, "flow", script), os.path.join(work, log), dict(environment, **settings))

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs.append(pool.submit(session, "views_abstract.tcl", "abstract.log",
                                VIEWS_RAW_LEF=os.path.join(work, "dendera_tap.raw.lef")))
        for corner, (label, name) in CORNERS.items():
            liberty = " ".join(sta_session.liberty_files(corner))
            for mode in MODES:
                jobs.append(pool.submit(
                    session, "views_constraints.tcl", f"constraints_{mode}_{label}.log", VIEWS_MODE=mode,
                    VIEWS_CORNER_NAME=name, VIEWS_LIBERTY=liberty,
                    VIEWS_RAW_SDC=os.path.join(work, f"dendera_tap_{mode}_{label}.raw.sdc"),
                    VIEWS_SDC=os.path.join(out, f"dendera_tap_{mode}_{label}.sdc"),
                    VIEWS_CONTEXT_SDC=os.path.join(out, f"dendera_tap_{mode}_{label}.context.sdc")))
        logs = [job.result() for job in jobs]

    width, height = rework_abstract(os.path.join(work, "dendera_tap.raw.lef"), os.path.join(out, "dendera_tap.lef"))
    files.append({"name": "dendera_tap.lef", "kind": "abstract"})
    for log in logs[1:]:
        for line in log.splitlines():
            if line.startswith(("constraints:", "gates:")) and not line.startswith("constraints: u_"):
                print(f"views: {line}")

    # Check that the constraints stand alone
    # The block's constraints keep their reference pins; the models' context has them resolved.
    for corner, (label, _) in CORNERS.items():
        for mode in MODES:
            for name, kind, helpers in (
                    (f"dendera_tap_{mode}_{label}.sdc", "constraints", [helper for helper in HELPERS
                                                                         if helper != "-reference_pin"]),
                    (f"dendera_tap_{mode}_{label}.context.sdc", "model context", HELPERS)):
                with open(os.path.join(out, name)) as handle:
                    text = "\n".join(line for line in handle.read().splitlines() if not line.startswith("#"))
                left = [helper for helper in helpers if helper in text]
                if left:
                    print(f"views: {name} still holds {', '.join(left)}")
                    print("FAIL views")
                    return 1
                files.append({"name": name, "kind": kind, "mode": mode, "corner": label})

    # Write a timing model for each mode and corner
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, (label, _) in CORNERS.items():
            liberty = " ".join(sta_session.liberty_files(corner))
            for mode in MODES:
                model_sdc = os.path.join(work, f"dendera_tap_{mode}_{label}.model.sdc")
                model_constraints(os.path.join(out, f"dendera_tap_{mode}_{label}.context.sdc"), model_sdc)
                name = f"dendera_tap_{mode}_{label}.lib"
                jobs.append(pool.submit(session, "views_model.tcl", f"model_{mode}_{label}.log",
                                        VIEWS_LIBERTY=liberty, VIEWS_MODEL_SDC=model_sdc,
                                        VIEWS_LIBRARY=f"dendera_tap_{mode}_{label}",
                                        VIEWS_LIB=os.path.join(out, name)))
                files.append({"name": name, "kind": "timing model", "mode": mode, "corner": label})
        for job in jobs:
            job.result()

    # Time every output arc in the flat block at each load of its table
    runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, (label, _) in CORNERS.items():
            liberty = " ".join(sta_session.liberty_files(corner))
            for mode in MODES:
                model = os.path.join(out, f"dendera_tap_{mode}_{label}.lib")
                model_sdc = os.path.join(work, f"dendera_tap_{mode}_{label}.model.sdc")
                with open(model_sdc) as handle:
                    constraints = handle.read()
                if re.search(r"^create_clock .*-waveform", constraints, re.M):
                    raise RuntimeError(f"{os.path.basename(model_sdc)}: a clock waveform other than a rise at 0")
                signed_load = {port: float(load) for load, port in re.findall(
                    r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", constraints, re.M)}
                arcs = output_arcs(model)
                counts = {len(output_loads(arc)) for arc in arcs}
                if len(counts) != 1:
                    raise RuntimeError(f"{os.path.basename(model)}: output tables of {sorted(counts)} loads")
                futures = []
                for step in range(counts.pop()):
                    loads = os.path.join(work, f"outputs_{mode}_{label}_{step}.tsv")
                    with open(loads, "w") as handle:
                        for arc in arcs:
                            handle.write(f"{arc['port']}\t{arc['related']}\t{arc['kind']}\t{output_loads(arc)[step]:.5f}\n")
                    arrivals = os.path.join(work, f"arrivals_{mode}_{label}_{step}.tsv")
                    futures.append((arrivals, pool.submit(
                        session, "views_outputs.tcl", f"outputs_{mode}_{label}_{step}.log", VIEWS_LIBERTY=liberty,
                        VIEWS_MODEL_SDC=model_sdc, VIEWS_LOADS=loads, VIEWS_ARRIVALS=arrivals)))
                runs.append((model, arcs, signed_load, futures))
        for model, arcs, signed_load, futures in runs:
            timed = {}
            for arrivals, future in futures:
                future.result()
                found = {}
                with open(arrivals) as handle:
                    for line in handle:
                        port, related, edge, arrival, slew = line.rstrip("\n").split("\t")
                        found.setdefault((port, related), {})[edge] = (float(arrival), float(slew))
                for arc in arcs:
                    step = found.get((arc["port"], arc["related"]), {})
                    if set(step) != {"rise", "fall"}:
                        raise RuntimeError(f"{os.path.basename(arrivals)}: no rise and fall at {arc['port']}")
                    timed.setdefault((arc["port"], arc["related"]), []).append(step)
            retime_outputs(model, arcs, timed, signed_load)
    for entry in files:
        if entry["kind"] == "timing model":
            supply_pins(os.path.join(out, entry["name"]))
            static_pins(os.path.join(out, entry["name"]),
                        os.path.join(out, f"dendera_tap_{entry['mode']}_{entry['corner']}.context.sdc"))

    # Write the manifest
    for entry in files:
        path = os.path.join(out, entry["name"])
        entry["bytes"] = os.path.getsize(path)
        entry["sha256"] = digest(path)
    manifest = {
        "design": "dendera_tap",
        "commit": source_commit,
        "results": results,
        "sources": {name: digest(os.path.join(results, name)) for name in SOURCES},
        "outline_um": [width, height],
        "corners": {label: name for label, name in CORNERS.values()},
        "files": files,
    }
    with open(os.path.join(out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"views: {len(files)} files and manifest.json in {out}")
    print("PASS views")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"views: {error}")
        print("FAIL views")
        sys.exit(1)
