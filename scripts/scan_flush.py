#!/usr/bin/env python3
"""Scan chain flush in shift mode

Shown to fail with --break, which ties the scan enable of one flop in the middle of chain 0 low in a copy of the
netlist, so that the flop captures its functional input and the pattern arrives corrupted at scan_out[0].
"""
import argparse
import collections
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PATTERN_BITS = 64
PERIOD_NS = 10
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

# Sequential cells get models of their own: Q changes 1 ps after the clock edge, so that flops behind a deeper
# branch of the tree still sample the old value in a netlist without delays.
SEQUENTIAL = [
    (r"^SDFH", "CLK, D, SE, SI, QN", "input CLK, D, SE, SI;\n  output reg QN;\n"
                                     "  always @(posedge CLK) QN <= #0.001 ~(SE ? SI : D);"),
    (r"^SDFL", "CLK, D, SE, SI, QN", "input CLK, D, SE, SI;\n  output reg QN;\n"
                                     "  always @(negedge CLK) QN <= #0.001 ~(SE ? SI : D);"),
    (r"^DFFHQN", "CLK, D, QN", "input CLK, D;\n  output reg QN;\n  always @(posedge CLK) QN <= #0.001 ~D;"),
    (r"^DFFHQx", "CLK, D, Q", "input CLK, D;\n  output reg Q;\n  always @(posedge CLK) Q <= #0.001 D;"),
    (r"^DFFLQN", "CLK, D, QN", "input CLK, D;\n  output reg QN;\n  always @(negedge CLK) QN <= #0.001 ~D;"),
    (r"^DFFLQx", "CLK, D, Q", "input CLK, D;\n  output reg Q;\n  always @(negedge CLK) Q <= #0.001 D;"),
    (r"^DFFASRHQN", "CLK, D, RESETN, SETN, QN",
     "input CLK, D, RESETN, SETN;\n  output reg QN;\n"
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= #0.001 1'b1;\n    else if (!SETN) QN <= #0.001 1'b0;\n    else QN <= #0.001 ~D;"),
    (r"^DHL", "CLK, D, Q", "input CLK, D;\n  output reg Q;\n  always @* if (CLK) Q <= #0.001 D;"),
    (r"^DLL", "CLK, D, Q", "input CLK, D;\n  output reg Q;\n  always @* if (!CLK) Q <= #0.001 D;"),
    (r"^ICG", "CLK, ENA, SE, GCLK", "input CLK, ENA, SE;\n  output GCLK;\n  reg enable;\n"
                                    "  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
]


def fail(message):
    print(f"scan: {message}")
    print("FAIL scan flush")
    return 1


def liberty_texts(folder):
    """Unpacked slow-corner Liberty of the three flavours, and the macros' views."""
    os.makedirs(folder, exist_ok=True)
    paths = []
    views = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_*VT_SS_nldm_*.lib*")))
    for path in views:
        if "FAKE" in path or "_SRAM_" in path:
            continue
        target = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
        if not os.path.isfile(target):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(target, "w") as handle:
                handle.write(source.read())
        paths.append(target)
    if len(paths) < 15:
        raise FileNotFoundError(f"only {len(paths)} Liberty views in {PLATFORM}/lib/NLDM")
    return paths


def directions(paths):
    """Output pins of every cell, read from Liberty."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match[1]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path, top):
    """Instances, ports and nets of the top module."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(top), text, re.MULTILINE | re.DOTALL)
    if not match:
        raise LookupError(f"no module {top} in {path}")
    body = match[1]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    assigns = dict((left.lstrip("\\").strip(), right.lstrip("\\").strip())
                   for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.MULTILINE))
    return text, ports, instances, assigns


def trace(instances, assigns, outputs, chains):
    """Each chain from scan_out back to scan_in: its flops and the inversions on the way."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)
    found = []
    for index in range(chains):
        net = assigns.get(f"scan_out[{index}]", f"scan_out[{index}]")
        flops, inversions, seen = [], 0, set()
        while net != f"scan_in[{index}]":
            net = assigns.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net not in drivers or net in seen:
                raise LookupError(f"chain {index} stops at net {net} after {len(flops)} flops")
            seen.add(net)
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif PASS_THROUGH.match(cell):
                inversions += 1 if INVERTING.match(cell) else 0
                net = pins["A"]
            else:
                raise LookupError(f"chain {index} reaches {cell} {name}/{pin} after {len(flops)} flops")
        found.append((list(reversed(flops)), inversions % 2))
    return found


def write_models(paths, cells, macros, folder):
    """Verilog of every cell in the netlist: Liberty functions through Yosys, own sequential models."""
    script = os.path.join(folder, "models.ys")
    with open(script, "w") as handle:
        for path in paths:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        for path in macros.values():
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"write_verilog -noattr {os.path.join(folder, 'liberty_cells.v')}\n")
        handle.write(f"write_verilog -noattr -blackboxes {os.path.join(folder, 'liberty_macros.v')}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("yosys could not read the Liberty views: " + result.stderr.strip()[-300:])
    generated = ""
    for name in ("liberty_cells.v", "liberty_macros.v"):
        with open(os.path.join(folder, name)) as handle:
            generated += handle.read()
    modules = {name: body for body, name in
               re.findall(r"^(module\s+(\w+)\b.*?^endmodule\n)", generated, re.MULTILINE | re.DOTALL)}

    # Keep the combinational and macro modules that the netlist uses
    text = ["`timescale 1ns/1ps"]
    missing = []
    for cell in sorted(cells):
        family = next(((ports, body) for pattern, ports, body in SEQUENTIAL if re.match(pattern, cell)), None)
        if family:
            text.append(f"module {cell} ({family[0]});\n  {family[1]}\nendmodule")
        elif cell in modules:
            text.append(modules[cell])
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            text.append(f"module {cell} ();\nendmodule")
        else:
            missing.append(cell)
    if missing:
        raise LookupError(f"no model for {', '.join(missing[:8])}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return path


def write_bench(top, ports, chains, stimulus, folder):
    """Shift mode bench: test_clk at 100 MHz, every functional input low, resets high."""
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{chains - 1}:0] stimulus [0:{len(stimulus) - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f'    $readmemh("{os.path.join(folder, "stimulus.hex")}", stimulus);')
    for direction, width, name in ports:
        if direction != "input":
            continue
        value = "1'b1" if name in ("test_mode", "scan_en") or name.endswith("_rst_n") else "0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {len(stimulus)}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{PERIOD_NS / 2} test_clk = 1'b1;")
    lines.append(f"      #{PERIOD_NS * 0.4} $display(\"SCAN %0d %b\", cycle + 1, scan_out);")
    lines.append(f"      #{PERIOD_NS * 0.1} test_clk = 1'b0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(folder, "scan_bench.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(f"{word:0{(chains + 3) // 4}x}" for word in stimulus) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="a stitched netlist (.v) or database (.odb)")
    parser.add_argument("--top", default="dendera_tap")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--break", dest="broken", action="store_true", help="tie one scan enable low, a bad input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    # Check the tools and the design
    for tool in ("iverilog", "vvp", "yosys", "openroad"):
        if not shutil.which(tool):
            return fail(f"{tool} is not on the path")
    if not os.path.isfile(args.design):
        return fail(f"missing {args.design}")
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.abspath(args.design)
    if netlist.endswith(".odb"):
        print(f"scan: writing the netlist of {netlist}")
        script = os.path.join(args.build, "write_netlist.tcl")
        netlist = os.path.join(args.build, "design.v")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(args.design)}}}\nwrite_verilog {{{netlist}}}\n")
        if subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True).returncode:
            return fail("openroad could not write the netlist")

    # Find the chains
    print(f"scan: reading {netlist}")
    try:
        libraries = liberty_texts(os.path.join(args.build, "liberty"))
        macro_views = {os.path.splitext(os.path.basename(path))[0]: path
                       for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "fake*.lib"))}
        outputs = directions(libraries + list(macro_views.values()))
        text, ports, instances, assigns = read_netlist(netlist, args.top)
        chains = trace(instances, assigns, outputs, args.chains)
    except (OSError, LookupError) as error:
        return fail(str(error))
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    on_chains = [flop for flops, _ in chains for flop in flops]
    problems = []
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop sits on two chains")
    if set(on_chains) != scan_flops:
        problems.append(f"{len(scan_flops - set(on_chains))} scan flops on no chain")

    # Make the bad input
    if args.broken:
        victim = chains[0][0][len(chains[0][0]) // 2]
        escaped = re.escape("\\" + victim if not re.match(r"^\w+$", victim) else victim)
        text, count = re.subn(r"(%s\s*\((?:(?!\);).)*?\.SE\()\s*[^()]*?\s*\)" % escaped, r"\g<1>1'b0)", text,
                              count=1, flags=re.DOTALL)
        if not count:
            return fail(f"could not tie the scan enable of {victim}")
        netlist = os.path.join(args.build, "broken.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        print(f"scan: bad input, scan enable of {victim} (chain 0) tied low in {netlist}")

    # Build the stimulus and the expected outputs
    random.seed(7)
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + PATTERN_BITS
    patterns = [[(bit // 2) % 2 if bit < 16 else random.getrandbits(1) for bit in range(PATTERN_BITS)]
                for _ in chains]
    stimulus = []
    for cycle in range(cycles):
        word = 0
        for index in range(args.chains):
            word |= (patterns[index][cycle] if cycle < PATTERN_BITS else 0) << index
        stimulus.append(word)

    # Simulate
    print(f"scan: {args.chains} chains, {len(on_chains)} flops, longest {longest}; shifting {cycles} cycles")
    try:
        cells = {cell for cell, _ in instances.values()}
        models = write_models(libraries, cells, {name: path for name, path in macro_views.items() if name in cells},
                              args.build)
    except (OSError, LookupError, RuntimeError) as error:
        return fail(str(error))
    bench = write_bench(args.top, ports, args.chains, stimulus, args.build)
    binary = os.path.join(args.build, "scan_bench.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_bench", bench, models, netlist],
                              capture_output=True, text=True)
    if compiled.returncode:
        return fail("iverilog: " + compiled.stderr.strip()[-500:])
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return fail("the simulation ran past an hour")
    with open(os.path.join(args.build, "scan_run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    seen = {int(cycle): word for cycle, word in re.findall(r"^SCAN (\d+) ([01xz]+)$", run.stdout, re.MULTILINE)}
    if run.returncode or len(seen) != cycles:
        return fail(f"the simulation stopped after {len(seen)} of {cycles} cycles")

    # Compare every chain's output with its pattern, delayed by its length and inverted by its parity
    print(f"{'chain':>5}{'flops':>7}{'inverts':>9}{'bits':>6}{'wrong':>7}{'unknown':>9}  first miss")
    for index, (flops, parity) in enumerate(chains):
        wrong = unknown = 0
        first = ""
        for bit in range(PATTERN_BITS):
            cycle = len(flops) + bit
            got = seen[cycle][args.chains - 1 - index]
            want = str(patterns[index][bit] ^ parity)
            if got not in "01":
                unknown += 1
            elif got != want:
                wrong += 1
            if got != want and not first:
                first = f"cycle {cycle}: {got} for {want}"
        print(f"{index:>5}{len(flops):>7}{'yes' if parity else 'no':>9}{PATTERN_BITS:>6}{wrong:>7}{unknown:>9}  {first}")
        if wrong or unknown:
            problems.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits of {PATTERN_BITS}")
    for problem in problems:
        print(f"scan: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} scan flush ({args.chains} chains, {len(on_chains)} flops)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
