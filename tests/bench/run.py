#!/usr/bin/env python3
"""Bad inputs of the top-level testbench's record checks.

The bench is built with Verilator into build/bench_faults/ (or the folder given
with --out) from the files that design.json names. The workload run must pass
as it is, and fail with the expected error once for each bad input, in which the
bench flips tag bits of one record as it takes it from the record port.
"""
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "bench_faults"

# Plusargs of each bad input and the error it must raise
FAULTS = [
    (["+inject_tag=0001"], "reverse beat with inferred set"),
    (["+inject_tag=8000"], "presented with direction bit 0"),
    (["+inject_tag=0010"], "reverse beat with status 2"),
    (["+inject_tag=0080", "+inject_from=1"], "differs from its record's first tag"),
    (["+inject_tag=8000", "+inject_direction=0"], "presented with direction bit 1"),
]


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / "sim" / "asap7_cells.sv")]
    files += sorted(str(path) for path in (ROOT / "rtl" / "macros").glob("*.sv"))
    for pattern in design["files"]:
        files += sorted(str(path) for path in ROOT.glob(pattern))
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    includes = [f"-I{ROOT / name}" for name in design["bench"]["inc"]]
    return design, files, includes


def build(out):
    design, files, includes = sources()
    top = design["bench"]["top"]
    out.mkdir(parents=True, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"], "--x-initial", "unique",
           "-j", "3", "--build-jobs", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
           "--top-module", top, "-Mdir", str(out), "-o", top] + includes + files
    result = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return out / top


def run(binary, plusargs, log):
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    cmd = [str(binary), "+verilator+seed+1", "+test=workload"] + plusargs + [f"+period_ns={period}"]
    try:
        result = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return (verdicts[-1] if verdicts else "no verdict"), text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="build folder")
    args = parser.parse_args()
    out = Path(args.out).resolve() if args.out else BUILD

    # Build the bench
    print(f"build the bench in {out}", flush=True)
    start = time.time()
    binary = build(out)
    if binary is None:
        print(f"FAIL build, see {out / 'build.log'}")
        return 1
    print(f"built in {time.time() - start:.0f} s", flush=True)

    # Run the workload as it is
    failures = 0
    verdict, _ = run(binary, [], out / "clean.log")
    if verdict != "BENCH PASS":
        print(f"FAIL workload without a bad input: {verdict}")
        failures += 1
    else:
        print("pass workload without a bad input", flush=True)

    # Run each bad input, which must fail with its own error
    for number, (plusargs, expected) in enumerate(FAULTS, 1):
        log = out / f"fault{number}.log"
        verdict, text = run(binary, plusargs, log)
        seen = any(expected in line for line in text.splitlines() if " ERROR " in line)
        label = " ".join(plusargs)
        if verdict == "BENCH FAIL" and seen:
            print(f"pass {label}: BENCH FAIL with '{expected}'", flush=True)
        else:
            print(f"FAIL {label}: {verdict}, expected error '{expected}' {'seen' if seen else 'not seen'}, see {log}")
            failures += 1

    print(f"{len(FAULTS) + 1 - failures} of {len(FAULTS) + 1} passed")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
