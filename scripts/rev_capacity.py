#!/usr/bin/env python3
"""Reverse capacity under corrected blocks"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import capacity_carry as carry

ROOT = carry.ROOT
CASE = "rev_capacity"
SYMBOLS = 4
CASE_FILES = ["params.hex", "events.hex", "fwd0.hex", "fwd1.hex", "rev.hex", "fwd_items.hex", "fwd_beats.hex",
              "rev_items.hex", "rev_beats.hex", "regs.hex"]
# Lane bytes of a reverse block, 65 words of 4 bytes
BLOCK_BYTES = 65 * 4
SHARE = 0.99
REV_BLOCKS = 0x30
REV_CORRECTED = 0x34
BLOCK_DROPS = 0x54
REV_FRAMES_DROPPED = 0x58
RUN_SECONDS = 300

ENDED = re.compile(r"end time: \d+ forward and \d+ reverse records seen")
REGISTER = re.compile(r"\bregister [0-9a-f]{2}\b")
CRASH = re.compile(r"^(%Error|%Fatal)|Assertion failed|Segmentation fault|core dumped")


def say(text):
    print("rev capacity: " + text, flush=True)


def case_period_ns():
    """Return the reverse lane period of the case, after checking that its vector files are all there."""
    folder = os.path.join(ROOT, "tests", "cases", CASE)
    missing = [name for name in CASE_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise carry.CheckError("case %s lacks %s; run make cases" % (CASE, ", ".join(missing)))
    path = os.path.join(folder, "params.hex")
    try:
        with open(path) as handle:
            values = [int(t.split("//")[0], 16) for t in handle if t.split("//")[0].strip()]
        return values[4] / 1000.0
    except (OSError, ValueError, IndexError) as error:
        raise carry.CheckError("cannot read the reverse lane period from %s: %s" % (os.path.relpath(path, ROOT), error))


def bench_setup(root):
    """Return the bench as sign-off builds the block of a checkout."""
    # Point the carry check at the checkout for this read only, since it takes every path from its own root
    carry.ROOT = root
    try:
        return carry.bench_setup(SYMBOLS)
    finally:
        carry.ROOT = ROOT


def run(program, folder, period):
    # Print every error, so that each end register read reaches the log
    command = ["prlimit", "--stack=1000000000", "--core=0", program, "+verilator+seed+1", "+test=" + CASE,
               "+all_errors", "+period_ns=%g" % period]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise carry.CheckError("the run did not end within %d s" % RUN_SECONDS)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return output, result.returncode, time.time() - started


def measure(output, status):
    """Return the verdict, the end reads by address and the window from the clear to the REV_BLOCKS read in ns."""
    lines = [line.rstrip() for line in output.splitlines()]
    crashed = [line for line in lines if CRASH.search(line)]
    if crashed:
        raise carry.CheckError("the run crashed: %s" % crashed[0])
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        raise carry.CheckError("the run printed %d verdicts (exit %d)" % (len(verdicts), status))
    passed = verdicts == ["BENCH PASS"] and status == 0

    # Find the clear and the end register reads
    opened = None
    ended = False
    reads = []
    for line in lines:
        timed = carry.TIMED.match(line)
        if not timed:
            continue
        when, text = float(timed.group(1)), timed.group(2)
        cleared = carry.CLEARED.search(text)
        if cleared and opened is None:
            value = int(cleared.group(1), 16)
            wanted = (1 << (REV_BLOCKS - 0x20) // 4) | (1 << (BLOCK_DROPS - 0x20) // 4)
            if value & wanted != wanted:
                raise carry.CheckError("the case's CLEAR write %08x misses REV_BLOCKS or BLOCK_DROPS" % value)
            opened = when
        if ENDED.search(text):
            ended = True
            continue
        if not ended or not REGISTER.search(text):
            continue
        good = carry.READ_PASS.search(text)
        bad = carry.READ_FAIL.search(text)
        if good:
            reads.append((when, int(good.group(1), 16), int(good.group(3), 16)))
        elif bad:
            reads.append((when, int(bad.group(1), 16), int(bad.group(2), 16)))
        else:
            raise carry.CheckError("unparsed register line: %s" % line)
    if opened is None:
        raise carry.CheckError("no CLEAR write in the log")
    if not ended:
        raise carry.CheckError("the run never reached its end time")
    addresses = [address for _, address, _ in reads]
    for address in (REV_BLOCKS, REV_CORRECTED, BLOCK_DROPS, REV_FRAMES_DROPPED):
        if addresses.count(address) != 1:
            raise carry.CheckError("register %02x read %d times at the end" % (address, addresses.count(address)))
    position = addresses.index(REV_BLOCKS)
    if position == 0:
        raise carry.CheckError("no end read ahead of REV_BLOCKS to time its request")

    # Close the window where the REV_BLOCKS read starts, at the answer to the read ahead of it
    closed = reads[position - 1][0]
    if closed <= opened:
        raise carry.CheckError("the window from %.1f to %.1f ns is empty" % (opened, closed))
    return passed, {address: value for _, address, value in reads}, opened, closed


def main():
    parser = argparse.ArgumentParser(description="Reverse bytes carried in the %s run." % CASE)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rev_capacity"))
    parser.add_argument("--root", default=ROOT, help="checkout whose design is built; the case is always this one's")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    folder = os.path.abspath(args.build)

    try:
        # Check the tools and the case
        for tool in ("verilator", "make", "prlimit"):
            if not shutil.which(tool):
                raise carry.CheckError("%s is not on the path" % tool)
        period = case_period_ns()
        offered = 4 * 1000.0 / period
        threshold = SHARE * offered
        say("case %s, reverse lane at %.3f ns, %.1f MB/s offered, %.1f MB/s needed" % (CASE, period, offered,
                                                                                       threshold))

        # Build the bench
        os.makedirs(folder, exist_ok=True)
        setup = bench_setup(root)
        say("building the bench of %s from %s (%d sources)" % (setup["design"], root, len(setup["sources"])))
        program, build_seconds = carry.build(SYMBOLS, setup, folder)

        # Run the case and read the counters after the clear
        say("running +test=%s (built in %.0f s)" % (CASE, build_seconds))
        output, status, run_seconds = run(program, folder, setup["period"])
        passed, values, opened, closed = measure(output, status)
    except carry.CheckError as error:
        say(str(error))
        print("FAIL rev capacity: the check could not run")
        return 1

    blocks = values[REV_BLOCKS]
    drops = values[BLOCK_DROPS]
    carried = blocks * BLOCK_BYTES * 1000.0 / (closed - opened)
    say("%d blocks taken (%d corrected) and %d dropped from %.1f to %.1f ns, %d reverse frames dropped, bench %s "
        "(run %.1f s)" % (blocks, values[REV_CORRECTED], drops, opened, closed, values[REV_FRAMES_DROPPED],
                         "PASS" if passed else "FAIL", run_seconds))

    # Judge the carried rate, the drops and the bench
    enough = carried >= threshold
    verdict = "PASS" if passed and enough and drops == 0 else "FAIL"
    print("%s rev capacity: %.1f MB/s carried, %s %.0f, of %.1f offered, %d blocks dropped, bench %s"
          % (verdict, carried, "at least" if enough else "under", threshold, offered, drops,
             "PASS" if passed else "FAIL"))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
