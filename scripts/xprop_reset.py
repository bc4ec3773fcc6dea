#!/usr/bin/env python3
"""Unknown control outputs after reset

Shown to fail with --sources tests/cases/checks/xprop_unreset.sv --top xprop_unreset, a small top whose rec_valid
comes from a flop without reset.
"""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESETS = ["cclk_rst_n", "fck0_rst_n", "fck1_rst_n", "rck_rst_n", "pclk_rst_n"]
ASSERT_NS = 200
RELEASE_NS = 300
END_NS = 1500


def fail(message):
    print(f"xprop: {message}")
    print("FAIL unknown outputs after reset")
    return 1


def top_ports(files, top):
    """Direction, width and name of the top's ports, from an ANSI header or from declarations."""
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        match = re.search(r"^module\s+%s\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^endmodule" % re.escape(top), text,
                          re.MULTILINE | re.DOTALL)
        if not match:
            continue
        ports, direction, width = [], None, ""
        for item in match[1].split(","):
            found = re.match(r"\s*(input|output)?\s*(?:(?:wire|logic|reg)\s+)?(\[[^\]]+\])?\s*(\S+)\s*$", item)
            if not found:
                raise LookupError(f"cannot read the port {item.strip()} of {top}")
            if found[1]:
                direction, width = found[1], found[2] or ""
            ports.append((direction, width, found[3]))
        if all(direction for direction, _, _ in ports):
            return ports
        declared = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", match[2],
                                                  re.MULTILINE):
            for name in names.split(","):
                declared[name.strip()] = (direction, width or "")
        return [(*declared[name], name) for _, _, name in ports]
    raise LookupError(f"no module {top} in the sources")


def write_bench(top, ports, clocks, folder):
    lines = ["`timescale 1ns/1ps", "module xprop_bench;"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    names = {name for _, _, name in ports}

    # Clocks at their periods, test clock at 100 MHz
    for port, period in clocks:
        lines.append(f"  initial begin {port} = 1'b0; forever #{period / 2:g} {port} = ~{port}; end")

    # Every reset asserted from the start, released together; every other input held low
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in dict(clocks):
            continue
        value = "1'b1" if name == "rec_ready" else "0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    #{RELEASE_NS};")
    for name in RESETS:
        if name in names:
            lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #{END_NS - RELEASE_NS} $finish;")
    lines.append("  end")

    # Sample every one-bit output after each edge of every clock
    outputs = [name for direction, width, name in ports if direction == "output" and not width]
    for port, _ in clocks:
        lines.append(f"  always @(posedge {port}) if ($realtime >= {ASSERT_NS}) begin")
        lines.append("    #0.1;")
        for name in outputs:
            lines.append(f'    if ({name} !== 1\'b0 && {name} !== 1\'b1) $display("XPROP %t {name} %b {port}", $realtime, {name});')
        lines.append(f'    $display("XPROP sample {port}");')
        lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(folder, "xprop_bench.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no one-bit output unknown after reset.")
    parser.add_argument("--netlist", help="a synthesized netlist in place of the RTL")
    parser.add_argument("--top", default="dendera_tap")
    parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as a unit's stand-in")
    parser.add_argument("--sources", nargs="*", help="sources in place of the design's RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "xprop"))
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Check the tools and gather the sources
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            return fail(f"{tool} is not on the path")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    clocks = [(entry["port"], entry["period_ns"] or entry["target_ns"]) for entry in design["clocks"]]
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    try:
        if args.netlist:
            sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
            import scan_flush
            with open(args.netlist) as handle:
                cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE))
            libraries = scan_flush.liberty_texts(os.path.join(args.build, "liberty"))
            models = scan_flush.write_models(libraries, cells, {}, args.build)
            files = [os.path.abspath(args.netlist), models] + macros
            kind = "netlist"
        elif args.sources:
            files = [os.path.abspath(name) for name in args.sources]
            kind = "sources"
        else:
            files = [name for pattern in design["files"] for name in sorted(glob.glob(os.path.join(ROOT, pattern)))]
            files += macros + [os.path.join(ROOT, "sim", "asap7_cells.sv")]
            kind = "RTL"
        files += [os.path.abspath(name) for name in args.extra]

        # Compile packages first, since Icarus reads the files in order
        files.sort(key=lambda name: not name.endswith("_pkg.sv"))
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            return fail(f"missing {', '.join(missing)}")
        ports = top_ports(files, args.top)
    except (OSError, LookupError, RuntimeError) as error:
        return fail(str(error))
    for name in args.extra:
        print(f"xprop: note: {name} is added to the design's sources")

    # Build and run
    names = {name for _, _, name in ports}
    clocks = [(port, period) for port, period in clocks if port in names]
    bench, outputs = write_bench(args.top, ports, clocks, args.build)
    print(f"xprop: {kind} of {args.top}, {len(files)} files; one-bit outputs {', '.join(outputs)}")
    if not outputs:
        return fail("the top has no one-bit output")
    binary = os.path.join(args.build, "xprop.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_bench", bench] + files,
                              capture_output=True, text=True)
    with open(os.path.join(args.build, "compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        return fail("iverilog: " + "; ".join(errors[:3] or [compiled.stderr.strip()[-300:]]))
    print(f"xprop: resets asserted to {RELEASE_NS} ns, sampled from {ASSERT_NS} to {END_NS} ns")
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return fail("the simulation ran past 30 minutes")
    with open(os.path.join(args.build, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode:
        return fail(f"vvp exited with {run.returncode}")

    # Count unknown samples for each output
    samples = len(re.findall(r"^XPROP sample", run.stdout, re.MULTILINE))
    unknown = re.findall(r"^XPROP\s+(\S+)\s+(\w+)\s+(\S+)\s+(\w+)$", run.stdout, re.MULTILINE)
    if not samples:
        return fail("no clock edge was sampled")
    print(f"{'output':<12}{'unknown':>9}  first seen")
    for name in outputs:
        seen = [entry for entry in unknown if entry[1] == name]
        first = f"{float(seen[0][0]) / 1000:.1f} ns, {seen[0][2]} at a {seen[0][3]} edge" if seen else ""
        print(f"{name:<12}{len(seen):>9}  {first}")
    verdict = "FAIL" if unknown else "PASS"
    print(f"{verdict} unknown outputs after reset ({samples} clock edges sampled)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
