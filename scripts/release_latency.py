#!/usr/bin/env python3
"""Release latency in simulation

The bench reads the release address register and the write register in front of the banks, which the RTL and the
synthesized netlist both keep, and the record port. Shown to fail on tests/cases/checks/latency_idle, where the lanes
stay silent and no release is measured, with --limit 3 on the workload case, where every free release takes 4 cycles,
and with --inject tests/cases/checks/latency_late_port.sv on the RTL or the netlist, which puts the record port two
cycles later.
"""
import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "unit", "latency", "tb_release_latency.sv")
LIMIT = 5
CLASSES = ["free", "bank conflict", "port stalled", "behind reverse", "queued"]

# Registers that the bench reads, with their widths
PROBES = [
    ("held_valid", "u_reorder_buffer.release_valid", 1),
    ("held_missing", "u_reorder_buffer.release_missing", 1),
    ("held_bank", "u_reorder_buffer.release_addr", 3),
    ("held_tag", "u_reorder_buffer.release_tag", 16),
    ("write_valid", "u_packet_writer.wr_valid", 1),
    ("write_bank", "u_packet_writer.wr_addr", 3),
]
MASKED = "held_tag"
INNER_TOP = "dendera_tap_inner"


def fail(message):
    print(f"latency: {message}")
    print("FAIL release latency")
    return 1


def sources(netlist, extra):
    if netlist:
        files = [netlist] + sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        files = [name for pattern in design["files"] for name in sorted(glob.glob(os.path.join(ROOT, pattern)))]
        files += sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
        files.append(os.path.join(ROOT, "sim", "asap7_cells.sv"))
    return files + extra


def rtl_probes(design):
    lines = []
    for probe, register, width in PROBES:
        select = f"[{width - 1}:0]" if width > 1 else ""
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    wire {size}{probe} = {design}.{register}{select};")
    lines.append("    wire [15:0] tag_mask = 16'hffff;")
    lines.append(f"    wire rtl_handshake = {design}.u_reorder_buffer.rl_valid && {design}.u_reorder_buffer.rl_ready;")
    lines.append(f"    wire rtl_conflict = {design}.u_reorder_buffer.conflict;")
    return lines


def netlist_probes(netlist, design):
    """Find the register cells of the probes in a flat netlist and read their outputs."""
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+\\(\S+)\s*\(", text, re.MULTILINE):
        register = name.split("$")[0]
        if "$" in name and ("DFF" in cell or cell.startswith("SDF")):
            cells[register] = (cell, name)
    lines = []
    mask = []
    for probe, register, width in PROBES:
        bits = []
        for bit in reversed(range(width)):
            key = f"{register}[{bit}]" if width > 1 else register
            if key not in cells:
                if probe != MASKED:
                    raise LookupError(f"no register cell for {key} in the netlist")
                print(f"latency: note: {key} has no register in the netlist and is left out of the tag match")
                bits.append("1'b0")
                mask.append("0")
                continue
            cell, name = cells[key]
            pins = re.search(rf"\\{re.escape(name)}\s*\((.*?)\);", text, re.DOTALL).group(1)
            output = "QN" if ".QN(" in pins else "Q"
            invert = "~" if output == "QN" else ""
            bits.append(f"{invert}{design}.\\{name} .{output}")
            if probe == MASKED:
                mask.append("1")
        kept = sum(1 for bit in bits if bit != "1'b0")
        print(f"latency: {probe} reads {register} ({kept} of {width} bits)")
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    wire {size}{probe} = {{{', '.join(bits)}}};")
    lines.append(f"    wire [15:0] tag_mask = 16'b{''.join(mask)};")
    return lines


def inner_top(source, folder):
    """Copy the design's top under another name, for a wrapper to take its place."""
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*module\s+)dendera_tap\b", rf"\g<1>{INNER_TOP}", text, flags=re.MULTILINE)
    if count != 1:
        raise LookupError(f"{source} defines dendera_tap {count} times")
    path = os.path.join(folder, f"{INNER_TOP}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Cycles from the release address register to rec_data.")
    parser.add_argument("--case", default="tests/cases/workload", help="case folder in the vector format")
    parser.add_argument("--netlist", help="a flat netlist of dendera_tap in place of the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for the netlist (default: from Liberty)")
    parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as a unit's stand-in")
    parser.add_argument("--inject", help="a top that wraps the design, which is renamed " + INNER_TOP)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "latency"))
    args = parser.parse_args()

    # Check the tools and inputs
    if not shutil.which("verilator"):
        return fail("verilator is not on the path")
    case = os.path.join(ROOT, args.case) if not os.path.isabs(args.case) else args.case
    missing = [os.path.join(case, name) for name in ("params.hex", "events.hex", "fwd0.hex", "fwd1.hex", "rev.hex")
               if not os.path.isfile(os.path.join(case, name))]
    files = sources(args.netlist, args.extra + args.cells)
    if args.netlist and not args.cells and os.path.isfile(args.netlist):
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import scan_flush
        with open(args.netlist) as handle:
            cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE))
        folder = os.path.join(args.build, "netlist")
        os.makedirs(folder, exist_ok=True)
        try:
            files.append(scan_flush.write_models(scan_flush.liberty_texts(os.path.join(folder, "liberty")), cells, {},
                                                 folder))
        except (OSError, LookupError, RuntimeError) as error:
            return fail(f"cell models: {error}")
    inject = os.path.join(ROOT, args.inject) if args.inject else None
    missing += [name for name in files + [BENCH] + ([inject] if inject else []) if not os.path.isfile(name)]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    for name in args.extra:
        print(f"latency: note: {name} is added to the design's sources")

    # Put the wrapper in place of the design's top
    kind = "netlist" if args.netlist else "rtl"
    folder = os.path.join(args.build, kind + ("_inject" if inject else ""))
    os.makedirs(folder, exist_ok=True)
    design = "dut"
    if inject:
        top = args.netlist or next(name for name in files if os.path.basename(name) == "dendera_tap.sv")
        try:
            files[files.index(top)] = inner_top(top, folder)
        except LookupError as error:
            return fail(str(error))
        files.append(inject)
        design = "dut.u_design"
        print(f"latency: inject {os.path.relpath(inject, ROOT)}, the design runs as {INNER_TOP}")

    # Write the probes
    try:
        lines = netlist_probes(args.netlist, design) if args.netlist else rtl_probes(design)
    except LookupError as error:
        return fail(str(error))
    with open(os.path.join(folder, "release_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    defines = [f"-I{folder}"] + ([] if args.netlist else ["+define+RTL_HANDSHAKE"])

    # Compile the netlist's model file by file, with its settle code unoptimized
    # Grouped into one file per job, the netlist's evaluation code needs over 6 GB in the compiler.
    if args.netlist:
        defines += ["--output-groups", "0", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"]
    print(f"latency: building the bench on the {kind} ({len(files)} files)")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "--top-module", "tb_release_latency", f"-I{os.path.join(ROOT, 'tb')}",
               *defines, BENCH, *files, "--Mdir", os.path.join(folder, "obj"), "-o", "latency_sim"]
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if line.startswith("%Error")]
        return fail("the bench does not build: " + ("; ".join(errors[:3]) or f"exit {build.returncode}"))

    # Run the case
    print(f"latency: running {os.path.relpath(case, ROOT)}")
    try:
        run = subprocess.run([os.path.join(folder, "obj", "latency_sim"), f"+case={case}", "+verilator+quiet"],
                             cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return fail("the bench ran past 600 s")
    output = run.stdout + run.stderr
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    errors = [line for line in output.splitlines() if "LATENCY ERROR" in line or line.startswith("%Error")]
    if run.returncode or errors or "LATENCY done" not in output:
        return fail("the bench did not finish cleanly: " + ("; ".join(errors[:3]) or f"exit {run.returncode}"))

    # Sort the beats by what they met on the way
    beats = collections.defaultdict(list)
    pattern = re.compile(r"LATENCY beat \d+ tag \w+ cycles (\d+) conflict (\d) stall (\d) reverse (\d) queued (\d)")
    for match in pattern.finditer(output):
        cycles, conflict, stall, reverse, queued = (int(word) for word in match.groups())
        kind = ("bank conflict" if conflict else "port stalled" if stall else "behind reverse" if reverse else
                "queued" if queued else "free")
        beats[kind].append(cycles)
    print(f"{'release':<16}{'beats':>8}{'min':>6}{'max':>6}  cycles: beats")
    for kind in CLASSES:
        found = beats.get(kind, [])
        spread = ", ".join(f"{c}: {n}" for c, n in sorted(collections.Counter(found).items()))
        print(f"{kind:<16}{len(found):>8}{min(found, default=0):>6}{max(found, default=0):>6}  {spread}")

    # Judge the free releases
    free = beats.get("free", [])
    if not free:
        return fail("no release reached rec_data without a bank conflict, a stall or a late beat ahead of it")
    worst = max(free)
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"{verdict} release latency {worst} cycles at most over {len(free)} free releases (limit {args.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
