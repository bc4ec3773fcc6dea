#!/usr/bin/env python3
"""Back-end unit tests.

Each bench is built with Verilator into build/unit/back_end/ (or the folder
given with --out) and run: once as it is, where it must print TEST PASS, from a
random start where it has one, and once for each bad input (+break=N), where it
must fail.
"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "back_end"

WRAPPERS = ["rtl/wrappers/tap_sram_256x64.sv", "rtl/wrappers/tap_sram_256x32.sv",
            "rtl/wrappers/tap_sram_64x28.sv"]
MACROS = ["rtl/macros/fakeram_256x64.sv", "rtl/macros/fakeram7_256x32.sv",
          "rtl/macros/fakeram7_64x28.sv"]
MEMORIES = WRAPPERS + MACROS

# Bad-input runs of each bench (+break=N); break 2 trips an assertion in the RTL (reorder buffer: release
# latency, record output: output FIFO overrun when the source ignores its credits, tracker: a slot freed twice);
# break 3 turns every interface outcome around, and each of the bench's interface cases must then fail
BREAKS = {"reorder_buffer": [1, 2], "record_out": [1, 2, 3], "retx_tracker": [1, 2, 3]}
FLIP_BREAK = 3
OUTCOME = re.compile(r"^case interface: (.*): (pass|FAIL)", re.MULTILINE)

# Random-start runs: every flop and memory starts at all ones or at random, and the first reset comes a few
# cycles late, so that an assertion that judges the state before reset fails the run
RANDOM_STARTS = {"retx_tracker": [["+late_reset", "+verilator+rand+reset+1"],
                                  ["+late_reset", "+verilator+rand+reset+2", "+verilator+seed+7"]]}

BENCHES = {
    "reorder_buffer": ["rtl/tap_reorder_buffer.sv", "rtl/tap_record_out.sv"],
    "record_out": ["rtl/tap_record_out.sv"],
    "packet_writer": ["rtl/tap_packet_writer.sv"],
    "reverse_path": ["rtl/tap_frame_parser.sv", "rtl/tap_rev_record_buffer.sv", "rtl/tap_record_out.sv"],
    "retx_tracker": ["rtl/tap_retx_tracker.sv", "rtl/tap_reorder_buffer.sv", "rtl/tap_record_out.sv"],
}


def build(name, sources):
    top = f"tb_{name}"
    bench = HERE / f"{top}.sv"
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / f) for f in MEMORIES + sources] + [str(bench)]
    missing = [f for f in files if not Path(f).exists()]
    if missing:
        return None, "missing " + ", ".join(missing)
    cmd = ["verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "-j", "2", "--build-jobs", "2",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(out),
           "-o", top] + files
    result = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"build failed, see {out / 'build.log'}"
    return out / top, None


def run(binary, plusargs, log):
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    assertion = any("Assertion failed" in line or "%Error" in line for line in lines)
    return last, assertion, text


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="build folder")
    parser.add_argument("names", nargs="*", choices=[[]] + list(BENCHES), help="benches to run (all by default)")
    args = parser.parse_args()
    if args.out:
        BUILD = Path(args.out).resolve()
    names = args.names or list(BENCHES)
    passed = 0
    failed = 0
    for name in names:
        start = time.time()
        print(f"[{name}] building", flush=True)
        binary, problem = build(name, BENCHES[name])
        if binary is None:
            print(f"[{name}] FAIL: {problem}", flush=True)
            failed += 2
            continue

        last, assertion, text = run(binary, [], BUILD / name / "run.log")
        for line in text.splitlines():
            if line.startswith(("ERROR", "stream", "conflict", "fill", "missing", "case", "latency")):
                print(f"[{name}]   {line}", flush=True)
        if last == "TEST PASS" and not assertion:
            print(f"[{name}] pass ({time.time() - start:.1f} s)", flush=True)
            passed += 1
        else:
            print(f"[{name}] FAIL: last line '{last}', see {BUILD / name / 'run.log'}", flush=True)
            failed += 1

        for number, plusargs in enumerate(RANDOM_STARTS.get(name, [])):
            log = BUILD / name / f"random_start{number}.log"
            last, assertion, _ = run(binary, plusargs, log)
            if last == "TEST PASS" and not assertion:
                print(f"[{name}] random start {' '.join(plusargs)}: pass", flush=True)
                passed += 1
            else:
                print(f"[{name}] FAIL: random start {' '.join(plusargs)}, last line '{last}', see {log}", flush=True)
                failed += 1

        for mode in BREAKS.get(name, [1]):
            log = BUILD / name / f"break{mode}.log"
            last, assertion, text = run(binary, [f"+break={mode}"], log)
            if mode == FLIP_BREAK:
                outcomes = OUTCOME.findall(text)
                missed = [case for case, verdict in outcomes if verdict == "pass"]
                if outcomes and not missed and last.startswith("TEST FAIL"):
                    print(f"[{name}] bad input {mode} fails all {len(outcomes)} interface cases: pass", flush=True)
                    passed += 1
                else:
                    print(f"[{name}] FAIL: bad input {mode} left {len(missed)} of {len(outcomes)} interface cases "
                          f"passing, see {log}", flush=True)
                    failed += 1
                continue
            if last.startswith("TEST FAIL") or assertion:
                kind = "assertion" if assertion else "bench check"
                print(f"[{name}] bad input {mode} seen to fail ({kind}): pass", flush=True)
                passed += 1
            else:
                print(f"[{name}] FAIL: bad input {mode} not caught, see {log}", flush=True)
                failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
