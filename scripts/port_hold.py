#!/usr/bin/env python3
"""Hold slack at every input port, FF corner, each mode's own constraints

Reads the routed database with a sign-off run's FF parasitics and the FF cell views that the run read (the kit's
views, with the run's own copies of the sequential views in place of the kit's, which time a clock gate whose test
enable is held high), and the functional and shift constraints as sign-off reads them (no port hold margin). For every input port it reports the
worst hold slack of the paths that start there, and fails when any is under the margin (10 ps, the flow's hold
margin), when a session fails, or when no port has a hold path.

Shown to fail with --inject tests/cases/checks/port_hold_uncertainty.tcl, which raises every clock's hold
uncertainty by 20 ps.
"""
import argparse
import os
import sys

import sta_session

ROOT = sta_session.ROOT
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

PORTS = r"""
# Worst hold path from each input port
set table [open {%(table)s} w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    set worst ""
    set end ""
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    puts $table [join [list $name $worst $end] \t]
}
close $table
"""


def liberty_files(signoff):
    """The FF views, each replaced by the sign-off run's copy where the run made one."""
    files = []
    replaced = 0
    for path in sta_session.liberty_files("fast"):
        copy = os.path.join(signoff, "liberty", path.lstrip("/"))
        if os.path.isfile(copy):
            files.append(copy)
            replaced += 1
        elif path.endswith(".gz") and os.path.isfile(copy[:-3]):
            files.append(copy[:-3])
            replaced += 1
        else:
            files.append(path)
    if not replaced:
        raise FileNotFoundError(f"no FF cell view of the sign-off run under {os.path.join(signoff, 'liberty')}")
    return files, replaced


def session(database, spef, liberty, mode, inject, folder):
    """Tcl of one mode's session at FF."""
    lines = [f"read_liberty {{{path}}}" for path in liberty]
    lines.append(f"read_db {{{database}}}")
    lines.append(f"read_spef {{{spef}}}")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {{{os.path.join(ROOT, MODES[mode])}}}")
    if inject:
        lines.append(f"source {{{os.path.abspath(inject)}}}")
    lines.append(PORTS % {"table": os.path.join(folder, f"{mode}.tsv")})
    return "\n".join(lines) + "\n"


def read_table(path):
    """Port, worst hold slack (ps, None without a hold path) and its endpoint."""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"unparsed line in {path}: {line!r}")
            port, slack, end = fields
            rows.append((port, float(slack) if slack else None, end))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run of the database")
    parser.add_argument("--margin", type=float, default=10.0, help="least hold slack at a port input, ps")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--inject", help="Tcl sourced after the constraints, for the fault check")
    parser.add_argument("--build", default="build/checks/port_hold")
    args = parser.parse_args()

    spef = os.path.join(args.signoff, "parasitics", "FF.spef")
    for path in (args.database, spef):
        if not os.path.isfile(path):
            print(f"port-hold: missing {path}")
            return 1
    try:
        liberty, replaced = liberty_files(args.signoff)
    except FileNotFoundError as error:
        print(f"port-hold: {error}")
        return 1
    print(f"port-hold: {len(liberty)} FF views, {replaced} of them the sign-off run's copies; parasitics {spef}")
    modes = args.modes.split(",")
    unknown = [mode for mode in modes if mode not in MODES]
    if unknown:
        print(f"port-hold: unknown modes {unknown}")
        return 1

    failed = False
    for mode in modes:
        folder = os.path.abspath(os.path.join(args.build, mode))
        os.makedirs(folder, exist_ok=True)
        table = os.path.join(folder, f"{mode}.tsv")
        if os.path.exists(table):
            os.remove(table)
        sta_session.run(session(os.path.abspath(args.database), os.path.abspath(spef), liberty, mode,
                                args.inject, folder), folder, mode)
        rows = read_table(table)
        timed = sorted((slack, port, end) for port, slack, end in rows if slack is not None)
        untimed = sorted(port for port, slack, _ in rows if slack is None)
        if not timed:
            print(f"port-hold: {mode}: no input port has a hold path")
            failed = True
            continue
        slack, port, end = timed[0]
        print(f"port-hold: {mode} FF: {len(timed)} input ports with hold paths, worst {slack:+.1f} ps at {port} "
              f"(to {end}), margin {args.margin:g} ps")
        for slack, port, end in timed[:5]:
            print(f"  {port:24s} {slack:+8.1f} ps  {end}")
        print(f"port-hold: {mode} FF: {len(untimed)} input ports without a hold path: {' '.join(untimed)}")
        short = [(slack, port) for slack, port, _ in timed if slack < args.margin]
        if short:
            print(f"port-hold: {mode} FF: {len(short)} ports under the margin: "
                  + ", ".join(f"{port} {slack:+.1f} ps" for slack, port in short[:10]))
            failed = True
    print("port-hold: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
