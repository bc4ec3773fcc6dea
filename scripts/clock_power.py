#!/usr/bin/env python3
"""Clock network power and structure"""
import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

import clock_wires
import sta_session

ROOT = sta_session.ROOT
TREES = ["cclk", "fck0", "fck1", "rck", "pclk", "test_clk"]
TOLERANCE = 0.001
RAISE_TOLERANCE = 0.001
LIMITS = os.path.join(ROOT, "signoff", "dendera_tap.limits.toml")

SESSION = r"""
# Load the block as sign-off's power session does
foreach path {%(libraries)s} { read_liberty $path }
read_db {%(database)s}
sta::set_path_divider {%(divider)s}
read_spef {%(spef)s}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {%(ports)s}

# Annotate the workload; the activity file keeps its table in the namespace ::so
namespace eval ::so {}
source {%(activity)s}
puts "session: workload activity annotated"
%(inject)s
set scene [sta::cmd_scene]
set micron [[ord::get_db_block] getDbUnitsPerMicron]

proc clean {name} { string map {\\ {}} $name }

proc centre {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    list [format %%.2f [expr {0.5 * ([$box xMin] + [$box xMax]) / $::micron}]] \
        [format %%.2f [expr {0.5 * ([$box yMin] + [$box yMax]) / $::micron}]]
}

proc density {pin} { lindex [get_property $pin activity] 0 }

# Time every instance with the workload
set table [open {%(instances)s} w]
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [clean [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "session: every instance timed"

# Trace each clock from its port to the register and macro clock pins
# A clock mux is entered from its test clock input only by test_clk, whose tree ends there.
set cells [open {%(cells)s} w]
set sinks [open {%(sinks)s} w]
set nets [open {%(nets)s} w]
set held {}
foreach port {%(trees)s} {
    set queue [list [list [get_nets $port] 0 - $port]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level gate driver
        set queue [lrange $queue 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        puts $nets [join [list [clean [get_full_name $net]] $port $level $driver [llength $loads] \
            [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
        foreach pin $loads {
            set inst [get_cells -of_objects $pin]
            set name [clean [get_full_name $inst]]
            set cell [get_property $inst ref_name]
            set lib_pin [$pin liberty_port]
            set lib_cell [$inst liberty_cell]
            set rate [density $pin]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                puts $sinks [join [list [clean [get_full_name $pin]] $name $cell $port macro $level $gate $rate {*}[centre $inst]] \t]
                dict lappend held $name [get_full_name $pin]
                set held_cells($name) $inst
                continue
            }
            if {[regexp {^ICG} $cell]} {
                set kind gate
            } elseif {[regexp {_mux\.u_mux$} $name]} {
                if {$port eq "test_clk"} {
                    puts $sinks [join [list [clean [get_full_name $pin]] $name $cell $port mux $level $gate $rate {*}[centre $inst]] \t]
                    continue
                }
                set kind mux
            } elseif {$lib_pin ne "NULL" && [get_property $lib_pin is_register_clock]} {
                puts $sinks [join [list [clean [get_full_name $pin]] $name $cell $port register $level $gate $rate {*}[centre $inst]] \t]
                dict lappend held $name [get_full_name $pin]
                set held_cells($name) $inst
                continue
            } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
                set kind [expr {[string match delaybuf* $name] ? "delay" : "buffer"}]
            } else {
                puts $sinks [join [list [clean [get_full_name $pin]] $name $cell $port other $level $gate $rate {*}[centre $inst]] \t]
                continue
            }
            # Tree loads that balance a branch drive nothing
            set output [get_pins -of_objects $inst -filter "direction == output"]
            set next [$output net]
            if {$next eq "NULL"} {
                puts $cells [join [list $name $cell $port load [expr {$level + 1}] 0 - $gate $rate 0 {*}[centre $inst]] \t]
                continue
            }
            set fanout [llength [get_pins -quiet -of_objects $next -filter "direction == input"]]
            puts $cells [join [list $name $cell $port $kind [expr {$level + 1}] $fanout [clean [get_full_name $next]] \
                $gate $rate [density $output] {*}[centre $inst]] \t]
            lappend queue [list $next [expr {$level + 1}] [expr {$kind eq "gate" ? $name : $gate}] $name]
        }
    }
}
close $cells
close $sinks
close $nets
puts "session: [dict size $held] registers and macros traced"

# Hold every other pin of the registers and macros at its workload state while the clock toggles
# The pins keep their duty, so that state-dependent tables and leakage are chosen as before. Every duty is read
# before the first is set, since each setting makes the next read propagate the activity again.
set duties {}
dict for {name clock_pins} $held {
    foreach pin [get_pins -of_objects $held_cells($name)] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_full_name $pin] in $clock_pins} continue
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0 $duty
}
set table [open {%(held)s} w]
foreach name [dict keys $held] {
    set inst $held_cells($name)
    puts $table [join [list [clean [get_full_name $inst]] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "session: registers and macros timed with only their clock toggling"
"""


def fail(message):
    print(f"clock power: {message}")
    print("FAIL clock power")
    return 1


def read_rows(path, columns, numeric, header=None):
    """Rows of a tab-separated file; any line with another field count or a bad number is an error."""
    rows = []
    with open(path) as handle:
        if header and handle.readline().rstrip("\n") != header:
            raise ValueError(f"{path}: the first line is not {header!r}")
        for number, line in enumerate(handle, 2 if header else 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise ValueError(f"{path} line {number}: {len(fields)} fields, not {columns}: {line[:80]!r}")
            try:
                for index in numeric:
                    fields[index] = float(fields[index])
                    if not math.isfinite(fields[index]):
                        raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {number}: unparsed number: {line[:80]!r}") from None
            rows.append(fields)
    return rows


def power_libraries(signoff):
    """The kit's typical views of every flavour and the macro views of sign-off's power session."""
    folder = os.path.join(sta_session.PLATFORM, "lib", "NLDM")
    cells = sorted(path for flavour in ("LVT", "RVT", "SLVT")
                   for path in glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))
                   if "FAKE" not in path)
    macros = sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib")))
    if len(cells) != 15 or not macros:
        raise FileNotFoundError(f"typical Liberty: {len(cells)} cell views, {len(macros)} macro views")
    return cells + macros


def spef_divider(path):
    with open(path) as handle:
        for _, line in zip(range(40), handle):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
    raise ValueError(f"no *DIVIDER line in the header of {path}")


def cell_size(cell):
    """Drive and flavour of a kit cell name, as in BUFx12 SL."""
    match = re.match(r"(.+)_ASAP7_75t_(SL|L|R)$", cell)
    return (match[1], match[2]) if match else (cell, "")


def share(value, total):
    return f"{value:8.3f} mW {100 * value / total:6.2f}%"


def main():
    parser = argparse.ArgumentParser(description="Clock network power at TT under the workload, and its structure.")
    parser.add_argument("results", nargs="?", default=os.path.join(ROOT, "build/flow/results/asap7/dendera_tap/eco"),
                        help="routed result folder with 6_final.odb and 6_final.def")
    parser.add_argument("signoff", nargs="?", default=os.path.join(ROOT, "build/signoff/dendera_tap"),
                        help="sign-off output folder of that block")
    parser.add_argument("--inject", help="Tcl sourced after the activity, to make a bad input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "clock_power"))
    args = parser.parse_args()

    # Check the inputs
    results = os.path.abspath(args.results)
    signoff = os.path.abspath(args.signoff)
    inputs = {
        "database": os.path.join(results, "6_final.odb"),
        "def": os.path.join(results, "6_final.def"),
        "spef": os.path.join(signoff, "parasitics", "TT.spef"),
        "ports": os.path.join(signoff, "power", "ports.sdc"),
        "activity": os.path.join(signoff, "activity", "activity.tcl"),
        "table": os.path.join(signoff, "power", "instances.tsv"),
        "report": os.path.join(signoff, "report.json"),
    }
    if args.inject:
        inputs["inject"] = os.path.abspath(args.inject)
    missing = [path for path in inputs.values() if not os.path.isfile(path)]
    if missing:
        return fail(f"missing {', '.join(missing)}")
    print(f"clock power: block {results}")
    print(f"clock power: sign-off {signoff}")

    # Read sign-off's power figures and instance table
    try:
        with open(inputs["report"]) as handle:
            total = float(json.load(handle)["checks"]["power"]["figures"]["power_mw"]["value"])
        with open(LIMITS, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
        signoff_rows = read_rows(inputs["table"], 6, (2, 3, 4, 5),
                                 "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w")
        libraries = power_libraries(signoff)
        divider = spef_divider(inputs["spef"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        return fail(error)
    print(f"clock power: sign-off total {total:.3f} mW, {len(signoff_rows)} instances in its table")

    # Time the block and trace its clocks
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    files = {key: os.path.join(args.build, f"{key}.tsv") for key in ("instances", "cells", "sinks", "nets", "held")}
    for path in files.values():
        if os.path.exists(path):
            os.remove(path)
    script = SESSION % {
        "libraries": " ".join(f"{{{path}}}" for path in libraries),
        "database": inputs["database"], "divider": divider, "spef": inputs["spef"],
        "ports": inputs["ports"], "activity": inputs["activity"], "trees": " ".join(TREES),
        "inject": f"source {{{inputs['inject']}}}" if args.inject else "", **files,
    }
    print("clock power: timing the block at TT with the workload (several minutes)")
    try:
        log = sta_session.run(script, args.build, "clock_power")
        instances = read_rows(files["instances"], 6, (2, 3, 4, 5))
        cells = read_rows(files["cells"], 12, (4, 5, 8, 9, 10, 11))
        sinks = read_rows(files["sinks"], 10, (5, 7, 8, 9))
        nets = read_rows(files["nets"], 7, (2, 4, 5, 6))
        held = read_rows(files["held"], 5, (1, 2, 3, 4))
    except (OSError, RuntimeError, ValueError) as error:
        return fail(error)
    for line in log.splitlines():
        if line.startswith("session:") or line.startswith("inject:"):
            print(f"clock power: {line}")

    # Add up every instance against sign-off's total
    problems = []
    names = {row[0] for row in signoff_rows}
    if names != {row[0] for row in instances}:
        problems.append(f"the session times {len(instances)} instances, sign-off's table holds {len(signoff_rows)}")
    macro_count = collections.Counter(row[1] for row in instances if row[1] in macro_mw)
    added = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    own_total = 1e3 * sum(row[5] for row in instances) + added
    table_total = 1e3 * sum(row[5] for row in signoff_rows) + added
    print(f"clock power: instances {own_total - added:.3f} mW, macro power of the limits {added:.3f} mW "
          f"({sum(macro_count.values())} macros), {own_total:.3f} mW in all")
    for label, value in (("this session", own_total), ("sign-off's instance table", table_total)):
        if abs(value - total) > TOLERANCE * total:
            problems.append(f"{label} adds up to {value:.3f} mW, sign-off's total is {total:.3f} mW "
                            f"({100 * (value - total) / total:+.2f}%)")

    # Check the trace
    power = {row[0]: row for row in instances}
    for tree in TREES:
        if not any(row[2] == tree for row in cells):
            problems.append(f"no clock cell on the {tree} tree")
    for row in sinks:
        if row[4] == "other":
            problems.append(f"{row[3]} reaches {row[0]} ({row[2]}), neither a register, a macro nor a tree cell")
    held_power = {row[0]: row for row in held}
    sink_instances = {row[1] for row in sinks if row[4] in ("register", "macro")}
    if set(held_power) != sink_instances:
        problems.append(f"{len(held_power)} instances timed with held pins, {len(sink_instances)} sinks traced")
    lowered = sum(1 for name in sink_instances & set(held_power) if held_power[name][1] < power[name][2] - 1e-15)
    # Some input tables of the kit hold negative energies, so a held pin may raise a flop a little
    raised = [name for name in sink_instances & set(held_power)
              if held_power[name][1] > power[name][2] + RAISE_TOLERANCE * abs(power[name][2])]
    if not lowered or raised:
        problems.append(f"holding the data pins lowered {lowered} instances and raised {len(raised)} "
                        f"({', '.join(raised[:3])})")

    # Split the clock network's power by part and tree
    # A cell's own power is its internal and leakage power; its switching power is that of the clock net it drives.
    mw = 1e3
    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    group_of = {"buffer": "buffers", "delay": "delay buffers", "load": "tree loads", "gate": "gates", "mux": "muxes"}
    for row in cells:
        name, cell, tree, kind = row[:4]
        internal, switching, leakage = (mw * value for value in power[name][2:5])
        parts[group_of[kind]][tree] += internal + leakage
        parts["nets"][tree] += switching
    registers = {row[1]: row[3] for row in sinks if row[4] == "register"}
    macros = {row[1]: row[3] for row in sinks if row[4] == "macro"}
    for name, tree in registers.items():
        parts["register pins"][tree] += mw * held_power[name][1]
    for name, tree in macros.items():
        parts["macro pins"][tree] += mw * held_power[name][1]
    network = sum(sum(values.values()) for values in parts.values())

    # Split the clock nets' switching into wire and pin load
    wire_cap = sum(row[5] for row in nets)
    pin_cap = sum(row[6] for row in nets)
    wire_switching = sum(parts["nets"].values()) * wire_cap / (wire_cap + pin_cap)

    labels = [
        ("buffers", f"tree buffers and inverters ({sum(1 for row in cells if row[3] == 'buffer')})"),
        ("delay buffers", f"delay buffers ({sum(1 for row in cells if row[3] == 'delay')})"),
        ("tree loads", f"tree loads, no output ({sum(1 for row in cells if row[3] == 'load')})"),
        ("gates", f"clock gates ({sum(1 for row in cells if row[3] == 'gate')} ICG cells)"),
        ("muxes", f"clock muxes ({sum(1 for row in cells if row[3] == 'mux')})"),
        ("nets", "clock nets, switching"),
        ("register pins", f"register clock pins ({len(registers)})"),
        ("macro pins", f"macro clock pins ({len(macros)} macros)"),
    ]
    print()
    print(f"Clock network power at TT under the workload, in mW, of the block's {total:.3f} mW")
    print(f"  {'part':36} " + " ".join(f"{tree:>8}" for tree in TREES) + f" {'all':>8} {'share':>7}")
    for key, label in labels:
        values = parts[key]
        whole = sum(values.values())
        print(f"  {label:36} " + " ".join(f"{values[tree]:8.3f}" for tree in TREES)
              + f" {whole:8.3f} {100 * whole / total:6.2f}%")
    print(f"  {'clock network':36} " + " ".join(
        f"{sum(values[tree] for values in parts.values()):8.3f}" for tree in TREES)
          + f" {network:8.3f} {100 * network / total:6.2f}%")
    print(f"  clock nets: {1e15 * wire_cap:.0f} fF of wire and {1e15 * pin_cap:.0f} fF of pins, "
          f"so {wire_switching:.3f} mW of their switching is on the wire")
    register_full = mw * sum(power[name][2] for name in registers)
    print(f"  register internal power {register_full:.3f} mW, of which the clock pins "
          f"{100 * sum(parts['register pins'].values()) / register_full:.0f}%")
    macro_full = mw * sum(power[name][2] for name in macros)
    print(f"  macro internal power {macro_full:.3f} mW, of which the clock pins "
          f"{100 * sum(parts['macro pins'].values()) / macro_full:.0f}%, and {added:.3f} mW more from the limits")

    # Print each tree's structure
    root_rate = {row[2]: row[8] for row in cells if row[4] == 1}
    for tree in TREES:
        tree_cells = [row for row in cells if row[2] == tree]
        tree_sinks = [row for row in sinks if row[3] == tree]
        print()
        print(f"Tree {tree}: {len(tree_cells)} cells, {len(tree_sinks)} sinks, "
              f"{max((row[4] for row in tree_cells), default=0):.0f} levels")
        kinds = collections.Counter((row[3], row[1]) for row in tree_cells)
        for (kind, cell), count in sorted(kinds.items(), key=lambda item: (item[0][0], -item[1])):
            base, flavour = cell_size(cell)
            fanouts = [row[5] for row in tree_cells if row[1] == cell and row[3] == kind]
            print(f"  {kind:7} {base:16} {flavour:3} {count:5}  fanout {min(fanouts):.0f} to {max(fanouts):.0f}, "
                  f"mean {sum(fanouts) / len(fanouts):.1f}")
        levels = collections.defaultdict(list)
        for row in tree_cells:
            levels[int(row[4])].append(row)
        for level in sorted(levels):
            group = levels[level]
            level_power = mw * sum(sum(power[row[0]][2:5]) for row in group)
            print(f"  level {level:2}: {len(group):5} cells, fanout {sum(row[5] for row in group):5.0f}, "
                  f"{level_power:6.3f} mW with their nets, "
                  + ", ".join(f"{count} {kind}" for kind, count in collections.Counter(row[3] for row in group).items()))
        kinds = collections.Counter(row[4] for row in tree_sinks)
        gated = collections.Counter(row[4] for row in tree_sinks if row[6] != "-")
        print("  sinks: " + ", ".join(f"{count} {kind}s ({gated[kind]} gated)" for kind, count in kinds.items()))
        gate_sinks = collections.Counter(row[6] for row in tree_sinks if row[6] != "-")
        if gate_sinks:
            counts = sorted(gate_sinks.values())
            print(f"  clock gates: {len(gate_sinks)} with sinks, {counts[0]} to {counts[-1]} sinks each, "
                  f"median {counts[len(counts) // 2]}")
            rate = [row[7] for row in tree_sinks if row[4] == "register"]
            if rate and root_rate.get(tree):
                print(f"  register clock pins toggle at {100 * sum(rate) / len(rate) / root_rate[tree]:.1f}% "
                      f"of the root's rate on average")

    # Print the gating coverage
    print()
    print("Gating coverage of the registers")
    for tree in TREES:
        tree_registers = [row for row in sinks if row[3] == tree and row[4] == "register"]
        if tree_registers:
            gated = sum(1 for row in tree_registers if row[6] != "-")
            print(f"  {tree:9} {gated:6} of {len(tree_registers):6} behind a clock gate, "
                  f"{100 * gated / len(tree_registers):5.1f}%")

    # Print where the sinks sit, by top-level unit
    print()
    print("cclk sinks by unit: count, centre, and the span of x and y, in um")
    units = collections.defaultdict(list)
    for row in sinks:
        if row[3] == "cclk" and row[4] == "register":
            units[row[1].split(".")[0] if "." in row[1] else "(top)"].append((row[8], row[9]))
    for unit, places in sorted(units.items(), key=lambda item: -len(item[1])):
        xs = sorted(place[0] for place in places)
        ys = sorted(place[1] for place in places)
        print(f"  {unit:24} {len(places):6}  ({sum(xs) / len(xs):6.1f}, {sum(ys) / len(ys):6.1f})  "
              f"x {xs[0]:6.1f} to {xs[-1]:6.1f}, y {ys[0]:6.1f} to {ys[-1]:6.1f}")
    print("cclk macros: clock pins, place in um and clock pin power")
    macro_pins = collections.defaultdict(list)
    for row in sinks:
        if row[4] == "macro":
            macro_pins[row[1]].append(row)
    for name, rows in sorted(macro_pins.items(), key=lambda item: (item[1][0][8], item[1][0][9])):
        pins = "+".join(row[0].rsplit("/", 1)[1] for row in rows)
        print(f"  {name:44} {rows[0][2]:20} {pins:9} ({rows[0][8]:6.1f}, {rows[0][9]:6.1f})  "
              f"{mw * held_power[name][1]:6.3f} mW")

    # Print the largest single items
    print()
    print("Largest clock network items")
    items = [(mw * sum(power[row[0]][2:5]), row[0], row[1], row[2], f"{row[3]}, fanout {row[5]:.0f}") for row in cells]
    items += [(mw * held_power[name][1], name, power[name][1], tree, "macro clock pins") for name, tree in macros.items()]
    for value, name, cell, tree, kind in sorted(items, reverse=True)[:16]:
        print(f"  {value:7.3f} mW  {name:44} {cell:22} {tree:8} {kind}")

    # Print the routed clock wire by layer
    print()
    print(f"Routed clock wire by layer, from {inputs['def']}")
    try:
        lengths = clock_wires.routed_lengths(inputs["def"], re.compile("."))
    except (OSError, ValueError) as error:
        return fail(error)
    tree_of = {row[0]: row[1] for row in nets}
    unrouted = [name for name in tree_of if name not in lengths and name not in TREES]
    if unrouted:
        problems.append(f"{len(unrouted)} traced clock nets have no routed clock wire in the DEF ({unrouted[0]})")
    for tree in TREES:
        layers = collections.defaultdict(float)
        for name, per_layer in lengths.items():
            if tree_of.get(name) == tree:
                for layer, length in per_layer.items():
                    layers[layer] += length
        whole = sum(layers.values())
        if whole:
            print(f"  {tree:9} {whole:7.0f} um: " + ", ".join(
                f"{layer} {100 * length / whole:.0f}%" for layer, length in sorted(layers.items())))
    level_of = {row[0]: int(row[2]) for row in nets}
    by_level = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, per_layer in lengths.items():
        if tree_of.get(name) == "cclk":
            for layer, length in per_layer.items():
                by_level[level_of[name]][layer] += length
    print("  cclk by the level of the driving cell:")
    for level in sorted(by_level):
        whole = sum(by_level[level].values())
        print(f"    level {level:2} {whole:7.0f} um: " + ", ".join(
            f"{layer} {100 * length / whole:.0f}%" for layer, length in sorted(by_level[level].items())))

    if problems:
        for problem in problems:
            print(f"clock power: {problem}")
        print("FAIL clock power")
        return 1
    print()
    print(f"PASS clock power: clock network {network:.3f} mW of {total:.3f} mW ({100 * network / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
