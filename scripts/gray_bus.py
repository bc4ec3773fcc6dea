#!/usr/bin/env python3
"""Gray pointer bus delay and skew

Shown to fail with --inject tests/cases/checks/gray_bus_late_bit.tcl, which hangs 300 fF on the wire into one
pointer synchronizer, so that its bit takes 2.1 ns and its bus spreads by 2.0 ns at the slow corner.
"""
import argparse
import collections
import json
import os
import re
import sys

import sta_session

ROOT = sta_session.ROOT
BUFFERS = ["u_fwd0_eb", "u_fwd1_eb", "u_rev_eb"]
BIT_LIMIT = 800.0
SKEW_LIMIT = 300.0

FIND = r"""
# Find every first synchronizer stage inside the elastic buffers and the flops that launch into it
set found [open {%(found)s} w]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^(%(buffers)s)\.(.+)\.sync_stage1\[(\d+)\]} $name -> buffer sync bit]} continue
    set capture [get_pins -of_objects $cell -filter "direction == input"]
    set capture [lsearch -inline -all -regexp [lmap pin $capture {get_full_name $pin}] {/D$}]
    foreach pin $capture {
        set launches {}
        foreach start [get_fanin -to [get_pins $pin] -startpoints_only -flat] {
            set start_name [get_full_name $start]
            if {[string match "$buffer.*" $start_name] && [regexp {/CLK$} $start_name]} {
                lappend launches $start_name
            }
        }
        puts $found [join [list $buffer $sync $bit $pin [join $launches " "]] \t]
    }
}
close $found

# Time each launch into its capture pin, latest and earliest
set paths [open {%(paths)s} w]
set source [open {%(found)s} r]
while {[gets $source line] >= 0} {
    lassign [split $line \t] buffer sync bit capture launches
    foreach launch [split $launches " "] {
        foreach delay {max min} {
            report_checks -from [get_pins $launch] -to [get_pins $capture] -path_delay $delay -unconstrained \
                -format json > {%(paths)s.one}
            set one [open {%(paths)s.one} r]
            set report [read $one]
            close $one
            puts $paths [join [list BEGIN $delay $launch $capture] \t]
            puts $paths $report
            puts $paths END
        }
    }
}
close $source
close $paths
"""


def arrivals(report):
    """Launch clock arrival and data arrival, in ps, from one JSON path report."""
    text = re.sub(r",(\s*[}\]])", r"\1", report[report.index('{"checks"'):])
    checks = json.loads(text)["checks"]
    if not checks:
        return None
    check = checks[0]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    arrival = check["source_path"][-1]["arrival"]
    return 1e12 * launch, 1e12 * arrival


def measure(database, spef, corner, folder, inject):
    script = sta_session.preamble(database, corner, spef)
    if inject:
        script += f"source {{{inject}}}\n"
        print(f"gray: {corner}: sourcing {inject}")
    found = os.path.join(folder, f"{corner}.found.tsv")
    paths = os.path.join(folder, f"{corner}.paths.txt")
    script += FIND % {"found": found, "paths": paths, "buffers": "|".join(BUFFERS)}
    log = sta_session.run(script, folder, f"gray_{corner}")
    for line in log.splitlines():
        if line.startswith("session:"):
            print(f"gray: {corner}: {line[9:]}")

    # Group the capture pins into buses by their synchronizer
    groups = collections.defaultdict(list)
    with open(found) as handle:
        for line in handle:
            buffer, sync, bit, capture, launches = line.rstrip("\n").split("\t")
            groups[(buffer, sync)].append((int(bit), capture, launches.split()))
    with open(paths) as handle:
        reports = re.findall(r"^BEGIN\t(\w+)\t(\S+)\t(\S+)\n(.*?)^END$", handle.read(), re.MULTILINE | re.DOTALL)
    timing = {(delay, launch, capture): arrivals(report) for delay, launch, capture, report in reports}
    return groups, timing


def main():
    parser = argparse.ArgumentParser(description="Delay of each Gray pointer bit and skew within each bus.")
    parser.add_argument("database", help="a routed or placed .odb")
    parser.add_argument("--spef", help="extracted parasitics (default: the .spef beside a routed database)")
    parser.add_argument("--buses", type=int, default=6, help="Gray buses expected")
    parser.add_argument("--inject", help="Tcl sourced after loading, to make a bad input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "gray_bus"))
    args = parser.parse_args()

    # Check the inputs
    database = os.path.abspath(args.database)
    spef = args.spef or os.path.splitext(database)[0] + ".spef"
    if not os.path.isfile(spef):
        if args.spef:
            print(f"gray: no SPEF at {args.spef}")
            print("FAIL Gray pointer buses")
            return 1
        spef = None
    if not os.path.isfile(database) or (args.inject and not os.path.isfile(args.inject)):
        print(f"gray: missing {database if not os.path.isfile(database) else args.inject}")
        print("FAIL Gray pointer buses")
        return 1
    print(f"gray: {database}, parasitics {'from ' + spef if spef else 'estimated from placement (no SPEF)'}")

    problems = []
    rows = []
    for corner in ("slow", "fast"):
        print(f"gray: timing the {corner} corner")
        try:
            groups, timing = measure(database, spef, corner, args.build, args.inject and os.path.abspath(args.inject))
        except (OSError, RuntimeError, ValueError, KeyError) as error:
            problems.append(f"{corner}: {error}")
            continue

        # Keep the pointer synchronizers, each bit launched by exactly one flop of its buffer
        # Launch names may differ within a bus, since synthesis merges a Gray bit with the equal binary bit.
        buses = {}
        for (buffer, sync), bits in sorted(groups.items()):
            if "pointer" not in sync.rsplit(".", 1)[-1]:
                print(f"gray: {corner}: {buffer}.{sync} ({len(bits)} bits) carries no pointer, left out")
                continue
            for bit, capture, launches in bits:
                if len(launches) != 1:
                    problems.append(f"{corner}: {capture} has {len(launches)} launching flops in {buffer}")
            buses[(buffer, sync)] = sorted(bit for bit in bits if len(bit[2]) == 1)
        if len(buses) != args.buses:
            problems.append(f"{corner}: {len(buses)} Gray buses found, {args.buses} expected")

        for (buffer, sync), bits in buses.items():
            late, early = [], []
            for bit, capture, (launch,) in bits:
                slow_path = timing.get(("max", launch, capture))
                fast_path = timing.get(("min", launch, capture))
                if not slow_path or not fast_path:
                    problems.append(f"{corner}: no path from {launch} to {capture}")
                    continue
                delay = slow_path[1] - slow_path[0]
                late.append(slow_path[1])
                early.append(fast_path[1])
                rows.append((corner, f"{buffer}.{sync}", bit, launch.split(".", 1)[1].split("$")[0], slow_path[0], delay,
                             fast_path[1], slow_path[1]))
                if delay > BIT_LIMIT:
                    problems.append(f"{corner}: {buffer}.{sync} bit {bit} takes {delay:.0f} ps")
            if late:
                skew = max(max(late) - min(late), max(early) - min(early))
                rows.append((corner, f"{buffer}.{sync}", "skew", "", None, skew, None, None))
                if skew > SKEW_LIMIT:
                    problems.append(f"{corner}: {buffer}.{sync} skew {skew:.0f} ps")

    # Print the table
    print(f"{'corner':<7}{'bus':<36}{'bit':>5}  {'launch':<24}{'clock':>8}{'delay':>8}{'early':>8}{'late':>8}")
    for corner, bus, bit, launch, clock, delay, early, late in rows:
        cells = [f"{value:8.0f}" if value is not None else " " * 8 for value in (clock, delay, early, late)]
        print(f"{corner:<7}{bus:<36}{bit!s:>5}  {launch:<24}{''.join(cells)}")
    print("delay: launch clock pin to synchronizer D, latest path; early and late: arrival at D from the clock port;")
    print("skew: spread of the bus's arrivals, the larger of the early and the late spread (ps)")
    for problem in problems:
        print(f"gray: {problem}")
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"{verdict} Gray pointer buses ({BIT_LIMIT:.0f} ps a bit, {SKEW_LIMIT:.0f} ps skew, slow and fast corners)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
