#!/usr/bin/env python3
"""Front-end unit tests: lint, then every bench on good and on bad input."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "fe"
SYNC_MODEL = HERE / "tap_sync_model.sv"

LINK = ["tap_link_reset.sv"]
REGS = LINK + ["tap_config_link.sv", "tap_snapshot_link.sv", "tap_counter.sv", "tap_counter_bank.sv", "tap_regs.sv"]
LANES = LINK + ["tap_lane_rx.sv", "tap_elastic_buffer.sv", "tap_deskew_fifo.sv", "tap_deskew.sv"]

# name, bench top, RTL files, parameters
BENCHES = [
    ("lane_rx_forward", "tb_lane_rx", ["tap_lane_rx.sv"], {"BLOCK_WORDS": 33}),
    ("lane_rx_reverse", "tb_lane_rx", ["tap_lane_rx.sv"], {"BLOCK_WORDS": 65}),
    ("elastic_buffer", "tb_elastic_buffer", LINK + ["tap_elastic_buffer.sv"], {}),
    ("deskew", "tb_deskew", LANES, {}),
    ("rev_framer", "tb_rev_framer", ["tap_rev_framer.sv"], {}),
    ("descrambler", "tb_descrambler", ["tap_descrambler.sv"], {}),
    ("regs", "tb_regs", REGS, {}),
]

LINT_TOPS = ["tap_lane_rx", "tap_elastic_buffer", "tap_deskew", "tap_descrambler", "tap_rev_framer", "tap_regs"]
LINT_FILES = sorted(set(REGS + LANES + ["tap_descrambler.sv", "tap_rev_framer.sv"]))

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)
OUTCOME = re.compile(r"^(PASS|FAIL) (interface: .*?)(?: \(\d+ errors?\))?$", re.MULTILINE)

# Benches whose interface outcome checks must each fail under +flip, which turns every expected outcome around
FLIPPED = {"regs", "deskew"}


def run(command, log, timeout):
    """Run a command, keep its output in a log, and return (exit code, output)."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or "") if isinstance(expired.stdout, str) else ""
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    log.write_text(output)
    return code, output


def lint(top, wrapper):
    """Lint one top with Verilator -Wall against the project's own synchronizer wrapper."""
    folder = BUILD / "lint"
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(HERE / "lint.vlt"), str(wrapper)] + [str(ROOT / "rtl" / name) for name in LINT_FILES]
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", top] + files, folder / f"{top}.log", 120)
    return code == 0, output


def build(name, top, rtl, parameters, simulator):
    """Compile one bench and return the command that runs it, or None with the compiler's output."""
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sources = [str(SYNC_MODEL)] + [str(ROOT / "rtl" / file) for file in rtl] + [str(HERE / f"{top}.sv")]
    if simulator == "icarus":
        image = folder / "bench.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
        command += [f"-P{top}.{key}={value}" for key, value in parameters.items()]
        code, output = run(command + sources, folder / "compile.log", 300)
        return (["vvp", "-n", str(image)] if code == 0 else None), output
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", top,
               "--Mdir", str(folder / "obj"), "-o", "bench"]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    code, output = run(command + sources, folder / "compile.log", 900)
    return ([str(folder / "obj" / "bench")] if code == 0 else None), output


def summary(output):
    """Return the bench's own (passed, failed) line, or None when it never printed one."""
    found = SUMMARY.findall(output)
    return (int(found[-1][0]), int(found[-1][1])) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--only", help="run only the benches whose name contains this")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    wrapper = ROOT / "rtl" / "wrappers" / "tap_sync.sv"
    for top in LINT_TOPS:
        if arguments.only and arguments.only not in top:
            continue
        clean, output = lint(top, wrapper)
        print(f"lint {top}: {'clean' if clean else 'FAILED'}", flush=True)
        if clean:
            passed += 1
        else:
            failed += 1
            print(output[-2000:])

    for name, top, rtl, parameters in BENCHES:
        if arguments.only and arguments.only not in name:
            continue
        print(f"bench {name}: building with {arguments.simulator}", flush=True)
        command, output = build(name, top, rtl, parameters, arguments.simulator)
        if command is None:
            print(output[-3000:])
            print(f"bench {name}: FAILED to build")
            failed += 1
            continue

        code, output = run(command, BUILD / name / "run.log", 600)
        for line in output.splitlines():
            if line.startswith(("PASS", "FAIL", "  ")):
                print(f"  {line}")
        counts = summary(output)
        if counts is None or code != 0:
            print(f"bench {name}: FAILED, no closing line or exit code {code}")
            failed += 1
        else:
            print(f"bench {name}: {counts[0]} passed, {counts[1]} failed")
            passed += counts[0]
            failed += counts[1]

        # Feed the bench a bad input, which it must reject
        code, output = run(command + ["+bad"], BUILD / name / "bad.log", 600)
        counts = summary(output)
        if counts is not None and counts[1] > 0:
            print(f"bench {name}: rejects bad input ({counts[1]} failed)")
            passed += 1
        else:
            print(f"bench {name}: FAILED to reject bad input")
            failed += 1

        # Turn the interface outcomes around, and expect every one of their checks to fail
        if name in FLIPPED:
            code, output = run(command + ["+flip"], BUILD / name / "flip.log", 600)
            outcomes = OUTCOME.findall(output)
            missed = [check for verdict, check in outcomes if verdict == "PASS"]
            if outcomes and not missed and summary(output) is not None:
                print(f"bench {name}: +flip fails all {len(outcomes)} interface checks")
                passed += 1
            else:
                print(f"bench {name}: FAILED, +flip left {len(missed)} of {len(outcomes)} interface checks passing")
                for check in missed:
                    print(f"  still passing: {check}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
