#!/usr/bin/env python3
"""Clock insertion delay and skew by domain

Shown to fail with --inject tests/cases/checks/clock_tree_late_leaf.tcl, which hangs 600 fF on one leaf net of the
cclk tree.
"""
import argparse
import collections
import os
import sys

import sta_session

ROOT = sta_session.ROOT
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0

SINKS = r"""
# Every register clock pin and every macro pin that a clock reaches, with its arrivals
set sinks [open {%(sinks)s} w]
set pins [all_registers -clock_pins]
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} {
                lappend pins $pin
            }
        }
    }
}
foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    puts $sinks [join [list [get_full_name $pin] $kind [join $names " "] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $sinks
set slews [open {%(slews)s} w]
foreach port {%(ports)s} {
    set port_slews [lmap key {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {get_property [get_ports $port] $key}]
    puts $slews [join [list $port {*}$port_slews] \t]
}
close $slews
"""


def read_slews(path, domains):
    """Slews at each clock pin: min rise, min fall, max rise, max fall (ps)."""
    slews = {}
    with open(path) as handle:
        for line in handle:
            port, *values = line.rstrip("\n").split("\t")
            slews[port] = tuple(float(value) for value in values)
    missing = [port for port in domains if port not in slews or len(slews[port]) != 4]
    if missing:
        raise ValueError(f"no slew at the pins of {', '.join(missing)} in {path}")
    return slews


def read_latest(path):
    """Latest rising arrival of each single-clock domain in a sinks file."""
    latest = {}
    with open(path) as handle:
        for line in handle:
            pin, kind, clocks, early, late = line.rstrip("\n").split("\t")
            if len(clocks.split()) == 1:
                latest[clocks] = max(latest.get(clocks, float("-inf")), float(late))
    return latest


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each functional clock domain.")
    parser.add_argument("database", help="an .odb after clock tree synthesis")
    parser.add_argument("--spef", help="extracted parasitics (default: the .spef beside a routed database)")
    parser.add_argument("--inject", help="Tcl sourced after loading, to make a bad input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "clock_tree"))
    args = parser.parse_args()

    # Check the inputs
    database = os.path.abspath(args.database)
    spef = args.spef or os.path.splitext(database)[0] + ".spef"
    missing = [path for path in (database, args.inject, args.spef) if path and not os.path.isfile(path)]
    if missing:
        print(f"clock: missing {', '.join(missing)}")
        print("FAIL clock trees")
        return 1
    spef = spef if os.path.isfile(spef) else None
    domains = [port for port, _ in sta_session.clocks()]
    print(f"clock: {database}, parasitics {'from ' + spef if spef else 'estimated from placement (no SPEF)'}")

    problems, rows = [], []
    for corner in ("slow", "fast"):
        print(f"clock: timing the {corner} corner")
        # Time the tree from the driving cell's input, then from the pins with the slew that the cell gives there
        sinks = os.path.join(args.build, f"{corner}.sinks.tsv")
        driven_sinks = os.path.join(args.build, f"{corner}.driven.sinks.tsv")
        slews = os.path.join(args.build, f"{corner}.pin_slews.tsv")
        pin_slews = None
        for path in (sinks, driven_sinks, slews):
            if os.path.exists(path):
                os.remove(path)
        try:
            for output, session in ((driven_sinks, "driven"), (sinks, "pins")):
                script = sta_session.preamble(database, corner, spef, pin_slews)
                if args.inject:
                    script += f"source {{{os.path.abspath(args.inject)}}}\n"
                    print(f"clock: {corner}: sourcing {args.inject}")
                script += SINKS % {"sinks": output, "slews": slews, "ports": " ".join(domains)}
                log = sta_session.run(script, args.build, f"clock_{corner}_{session}")
                if "session: 0 clock nets" in log:
                    problems.append(f"{corner}: the database has no clock tree")
                if pin_slews is None:
                    pin_slews = read_slews(slews, domains)
                    print(f"clock: {corner}: slews at the pins " + ", ".join(
                        f"{port} {max(values):.0f} ps" for port, values in sorted(pin_slews.items())))
            driven_late = read_latest(driven_sinks)
        except (OSError, RuntimeError, ValueError) as error:
            problems.append(f"{corner}: {error}")
            continue

        # Sort the sinks by domain
        arrivals = collections.defaultdict(list)
        if not os.path.isfile(sinks):
            problems.append(f"{corner}: openroad wrote no {sinks}")
            continue
        with open(sinks) as handle:
            lines = {line.split("\t", 1)[0]: line for line in handle}
            for line in lines.values():
                pin, kind, clocks, early, late = line.rstrip("\n").split("\t")
                names = clocks.split()
                if len(names) != 1 or names[0] not in domains:
                    problems.append(f"{corner}: {pin} is clocked by {names or 'nothing'}")
                    continue
                arrivals[names[0]].append((pin, kind, float(early), float(late)))

        # Judge each domain
        for domain in domains:
            sinks_found = arrivals.get(domain, [])
            if not sinks_found:
                problems.append(f"{corner}: no register on {domain}")
                continue
            latest = max(sinks_found, key=lambda sink: sink[3])
            earliest = min(sinks_found, key=lambda sink: sink[2])
            late = [sink[3] for sink in sinks_found]
            early = [sink[2] for sink in sinks_found]
            skew = max(max(late) - min(late), max(early) - min(early))
            macros = sum(1 for sink in sinks_found if sink[1] == "macro")
            rows.append((corner, domain, len(sinks_found) - macros, macros, min(early), latest[3],
                         driven_late.get(domain, float("nan")), skew, latest[0]))
            if latest[3] > INSERTION_LIMIT:
                problems.append(f"{corner}: {domain} reaches {latest[0]} after {latest[3]:.0f} ps")
            if skew > SKEW_LIMIT:
                problems.append(f"{corner}: {domain} skew {skew:.0f} ps, from {earliest[0]} to {latest[0]}")

    # Print the table
    print(f"{'corner':<7}{'clock':<7}{'registers':>10}{'macros':>7}{'earliest':>9}{'latest':>8}{'driver':>8}{'skew':>6}"
          "  latest sink")
    for corner, domain, registers, macros, first, last, driven, skew, pin in rows:
        print(f"{corner:<7}{domain:<7}{registers:>10}{macros:>7}{first:>9.0f}{last:>8.0f}{driven:>8.0f}{skew:>6.0f}  {pin}")
    print("arrivals of the rising edge from the clock pin (ps), with the slew that the driving cell gives at the pin; "
          "driver: the latest arrival counted from the driving cell's input instead, for reference; skew: the larger "
          "of the early and the late spread")
    for problem in problems[:40]:
        print(f"clock: {problem}")
    if len(problems) > 40:
        print(f"clock: {len(problems) - 40} more")
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"{verdict} clock trees ({INSERTION_LIMIT:.0f} ps insertion, {SKEW_LIMIT:.0f} ps skew, slow and fast corners)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
