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
    """The standalone constraints with ideal ports.

    write_timing_model counts a port's driving cell into every arc from that port, so the chip's own driver would be
    counted a second time. Without it the arcs start at the pin, and the chip's driver loads the pin's capacitance.
    """
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    with open(model_sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"views: {os.path.basename(model_sdc)}: {len(lines) - len(kept)} port drivers left out")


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


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of a routed result folder.")
    parser.add_argument("results", help="folder with 6_final.odb, .spef, .gds and .v")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at a time, one thread each")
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
                    VIEWS_SDC=os.path.join(out, f"dendera_tap_{mode}_{label}.sdc")))
        logs = [job.result() for job in jobs]

    width, height = rework_abstract(os.path.join(work, "dendera_tap.raw.lef"), os.path.join(out, "dendera_tap.lef"))
    files.append({"name": "dendera_tap.lef", "kind": "abstract"})
    for log in logs[1:]:
        for line in log.splitlines():
            if line.startswith("constraints:") and "resolved" in line:
                print(f"views: {line}")

    # Check that the constraints stand alone
    for corner, (label, _) in CORNERS.items():
        for mode in MODES:
            name = f"dendera_tap_{mode}_{label}.sdc"
            with open(os.path.join(out, name)) as handle:
                text = "\n".join(line for line in handle.read().splitlines() if not line.startswith("#"))
            left = [helper for helper in HELPERS if helper in text]
            if left:
                print(f"views: {name} still holds {', '.join(left)}")
                print("FAIL views")
                return 1
            files.append({"name": name, "kind": "constraints", "mode": mode, "corner": label})

    # Write a timing model for each mode and corner
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, (label, _) in CORNERS.items():
            liberty = " ".join(sta_session.liberty_files(corner))
            for mode in MODES:
                model_sdc = os.path.join(work, f"dendera_tap_{mode}_{label}.model.sdc")
                model_constraints(os.path.join(out, f"dendera_tap_{mode}_{label}.sdc"), model_sdc)
                name = f"dendera_tap_{mode}_{label}.lib"
                jobs.append(pool.submit(session, "views_model.tcl", f"model_{mode}_{label}.log",
                                        VIEWS_LIBERTY=liberty, VIEWS_MODEL_SDC=model_sdc,
                                        VIEWS_LIBRARY=f"dendera_tap_{mode}_{label}",
                                        VIEWS_LIB=os.path.join(out, name)))
                files.append({"name": name, "kind": "timing model", "mode": mode, "corner": label})
        for job in jobs:
            job.result()
    for entry in files:
        if entry["kind"] == "timing model":
            supply_pins(os.path.join(out, entry["name"]))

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
