#!/usr/bin/env python3
"""Forward capacity under corrected blocks"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASE = "capacity_corrected"
CONFIGS = {4: "signoff/dendera_tap.toml", 8: "signoff/dendera_tap_n8.toml"}
DEFINE = "TAP_FWD_RS_SYMBOLS"
THRESHOLD = 7920
# Lane bytes of a forward block, 33 words on each of two lanes
BLOCK_BYTES = 33 * 8
CLEAR = 0x18
FWD_BLOCKS = 0x20
BLOCK_DROPS = 0x54
CELLS = "sim/asap7_cells.sv"
RUN_SECONDS = 600

# Bench build as sign-off makes it
VERILATOR_FLAGS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
                   "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "3", "--output-split-cfuncs", "1000"]
MAKE_FLAGS = ["-j", "3", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]

TIMED = re.compile(r"^\[(\d+\.\d+) ns\] (.*)$")
CLEARED = re.compile(r"write register %02x = ([0-9a-f]{8})$" % CLEAR)
READ_PASS = re.compile(r"register ([0-9a-f]{2}) = (\d+) \(([0-9a-f]{8})\)$")
READ_FAIL = re.compile(r"ERROR register ([0-9a-f]{2}) read ([0-9a-f]{8}), expected")


class CheckError(Exception):
    pass


def say(text):
    print("capacity carry: " + text, flush=True)


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CheckError("no file matches %s" % pattern)
        files += found
    return files


def bench_setup(symbols):
    """Return the design, sources, include folders and defines of the bench at one FWD_RS_SYMBOLS."""
    config_path = os.path.join(ROOT, CONFIGS[symbols])
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        design_name = config["design"]
        with open(os.path.join(ROOT, design_name)) as handle:
            design = json.load(handle)
        bench = design["bench"]
    except (OSError, KeyError, ValueError) as error:
        raise CheckError("cannot read %s or its design file: %s" % (CONFIGS[symbols], error))

    # Check that the design file builds this N; without the define the block takes its own value, 4
    defines = list(design.get("defines") or [])
    named = [d.split("=", 1)[1] for d in defines if d.split("=", 1)[0] == DEFINE and "=" in d]
    built = int(named[0]) if named else 4
    if built != symbols:
        raise CheckError("%s builds FWD_RS_SYMBOLS %d, not %d" % (design_name, built, symbols))

    # Collect sources: kit cell models, macro models, the design and the bench
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    sources = expand([CELLS] + models + design["files"] + bench["files"])
    folders = [os.path.join(ROOT, f) for f in bench.get("inc", []) + design.get("inc", [])]
    folders += sorted(set(os.path.dirname(f) for f in sources)) + [ROOT]
    period = design["clocks"][0]["period_ns"]
    return {"design": design_name, "top": bench["top"], "timescale": bench.get("timescale", "1ns/1ps"),
            "sources": sources, "folders": folders, "defines": defines, "period": period,
            "listed": "+test=" + CASE in bench.get("plusargs", [])}


def build(symbols, setup, folder):
    objects = os.path.join(folder, "obj")
    command = ["verilator", *VERILATOR_FLAGS, "--timescale", setup["timescale"], "--Mdir", objects,
               "--top-module", setup["top"], *["-D" + d for d in setup["defines"]],
               *["-I" + f for f in setup["folders"]], *setup["sources"]]
    steps = [command, ["make", "-s", "-C", objects, "-f", "Vbench.mk", *MAKE_FLAGS]]
    log_path = os.path.join(folder, "build.log")
    started = time.time()
    with open(log_path, "w") as log:
        for step in steps:
            log.write(" ".join(step) + "\n")
            log.flush()
            result = subprocess.run(step, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode:
                raise CheckError("FWD_RS_SYMBOLS %d: %s failed (exit %d), see %s"
                                 % (symbols, step[0], result.returncode, os.path.relpath(log_path, ROOT)))
    return os.path.join(objects, "bench"), time.time() - started


def run(symbols, setup, program, folder):
    # Print every error, so that each end register read reaches the log
    command = ["prlimit", "--stack=1000000000", "--core=0", program, "+verilator+seed+1", "+test=" + CASE,
               "+all_errors", "+period_ns=%g" % setup["period"]]
    log_path = os.path.join(folder, "run.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError("FWD_RS_SYMBOLS %d: the run did not end within %d s" % (symbols, RUN_SECONDS))
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return output, result.returncode, time.time() - started


def measure(symbols, output, status):
    """Return the verdict, the blocks taken and dropped after the clear, and the window in ns."""
    lines = [line.rstrip() for line in output.splitlines()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        raise CheckError("FWD_RS_SYMBOLS %d: the run printed no verdict (exit %d)" % (symbols, status))
    crashed = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = verdicts == ["BENCH PASS"] and status == 0 and not crashed

    # Find the clear and the end register reads
    opened = None
    ended = False
    reads = []
    for line in lines:
        timed = TIMED.match(line)
        if not timed:
            continue
        when, text = float(timed.group(1)), timed.group(2)
        cleared = CLEARED.search(text)
        if cleared and opened is None:
            value = int(cleared.group(1), 16)
            wanted = (1 << (FWD_BLOCKS - 0x20) // 4) | (1 << (BLOCK_DROPS - 0x20) // 4)
            if value & wanted != wanted:
                raise CheckError("the case's CLEAR write %08x misses FWD_BLOCKS or BLOCK_DROPS" % value)
            opened = when
        if "end time:" in text:
            ended = True
            continue
        if not ended:
            continue
        good = READ_PASS.search(text)
        bad = READ_FAIL.search(text)
        if good:
            reads.append((when, int(good.group(1), 16), int(good.group(3), 16)))
        elif bad:
            reads.append((when, int(bad.group(1), 16), int(bad.group(2), 16)))
    if opened is None:
        raise CheckError("FWD_RS_SYMBOLS %d: no CLEAR write in the log" % symbols)
    if not ended:
        raise CheckError("FWD_RS_SYMBOLS %d: the run never reached its end time" % symbols)
    addresses = [address for _, address, _ in reads]
    for address in (FWD_BLOCKS, BLOCK_DROPS):
        if addresses.count(address) != 1:
            raise CheckError("FWD_RS_SYMBOLS %d: register %02x read %d times at the end"
                             % (symbols, address, addresses.count(address)))
    position = addresses.index(FWD_BLOCKS)
    if position == 0:
        raise CheckError("FWD_RS_SYMBOLS %d: no end read ahead of FWD_BLOCKS to time its request" % symbols)

    # Close the window where the FWD_BLOCKS read starts, at the answer to the read ahead of it, and open it where the
    # CLEAR write starts. Both reach cclk through the register port's transfer, so their delays largely cancel.
    closed = reads[position - 1][0]
    if closed <= opened:
        raise CheckError("FWD_RS_SYMBOLS %d: the window from %.1f to %.1f ns is empty" % (symbols, opened, closed))
    blocks = reads[position][2]
    drops = reads[addresses.index(BLOCK_DROPS)][2]
    return passed, blocks, drops, opened, closed


def lane_period_ns():
    path = os.path.join(ROOT, "tests", "cases", CASE, "params.hex")
    try:
        with open(path) as handle:
            values = [int(t.split("//")[0], 16) for t in handle if t.split("//")[0].strip()]
        return values[2] / 1000.0
    except (OSError, ValueError, IndexError) as error:
        raise CheckError("cannot read the lane period from %s: %s" % (os.path.relpath(path, ROOT), error))


def main():
    parser = argparse.ArgumentParser(description="Forward bytes carried in the %s run at 4 and 8 symbols a cycle."
                                     % CASE)
    parser.add_argument("--symbols", type=int, nargs="+", default=[4, 8], choices=sorted(CONFIGS))
    parser.add_argument("--judge", type=int, default=8, help="the FWD_RS_SYMBOLS whose run must carry the threshold")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "capacity_carry"))
    args = parser.parse_args()
    if args.judge not in args.symbols:
        parser.error("--judge %d is not among --symbols" % args.judge)

    results = {}
    try:
        # Check the tools and the case
        for tool in ("verilator", "make", "prlimit"):
            if not shutil.which(tool):
                raise CheckError("%s is not on the path" % tool)
        period = lane_period_ns()
        offered = 2 * 4 * 1000.0 / period
        say("case %s, both forward lanes at %.3f ns, %.1f MB/s offered" % (CASE, period, offered))

        for symbols in args.symbols:
            # Build the bench
            folder = os.path.join(args.build, "n%d" % symbols)
            os.makedirs(folder, exist_ok=True)
            setup = bench_setup(symbols)
            say("FWD_RS_SYMBOLS %d: building the bench from %s (%d sources%s)"
                % (symbols, setup["design"], len(setup["sources"]),
                   ", " + " ".join("-D" + d for d in setup["defines"]) if setup["defines"] else ""))
            if not setup["listed"]:
                say("FWD_RS_SYMBOLS %d: note: the bench of %s does not list %s, which runs here alone"
                    % (symbols, setup["design"], CASE))
            program, build_seconds = build(symbols, setup, folder)

            # Run the case and read the counters after the clear
            say("FWD_RS_SYMBOLS %d: running +test=%s (built in %.0f s)" % (symbols, CASE, build_seconds))
            output, status, run_seconds = run(symbols, setup, program, folder)
            passed, blocks, drops, opened, closed = measure(symbols, output, status)
            span = closed - opened
            carried = blocks * BLOCK_BYTES * 1000.0 / span
            results[symbols] = (passed, carried, drops)
            say("FWD_RS_SYMBOLS %d: %.1f MB/s carried, %d blocks taken and %d dropped from %.1f to %.1f ns, "
                "bench %s (run %.1f s)" % (symbols, carried, blocks, drops, opened, closed,
                                           "PASS" if passed else "FAIL", run_seconds))
    except CheckError as error:
        say(str(error))
        print("FAIL capacity carry: the check could not run")
        return 1

    # Report the other runs
    for symbols in args.symbols:
        passed, carried, drops = results[symbols]
        if symbols == args.judge:
            continue
        say("FWD_RS_SYMBOLS %d carries %.1f MB/s of %.1f offered, %d blocks dropped, bench %s (not judged)"
            % (symbols, carried, offered, drops, "PASS" if passed else "FAIL"))
        if passed:
            say("note: the run at FWD_RS_SYMBOLS %d passes the bench, so the case does not tell it from %d"
                % (symbols, args.judge))

    # Judge the run at the judged N
    passed, carried, drops = results[args.judge]
    enough = carried >= THRESHOLD
    verdict = "PASS" if passed and enough else "FAIL"
    print("%s capacity carry: FWD_RS_SYMBOLS %d carries %.1f MB/s, %s %d, of %.1f offered, %d blocks dropped, bench %s"
          % (verdict, args.judge, carried, "at least" if enough else "under", THRESHOLD, offered, drops,
             "PASS" if passed else "FAIL"))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
