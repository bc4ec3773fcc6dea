"""One-corner timing session for the target scripts"""
import glob
import json
import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = {"slow": "SS", "fast": "FF"}


def liberty_files(corner):
    """The kit's LVT, RVT and SLVT views of one corner, and the macros' own views."""
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    cells = sorted(path for flavour in ("LVT", "RVT", "SLVT")
                   for path in glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_{CORNERS[corner]}_nldm_*.lib*"))
                   if "FAKE" not in path)
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = [os.path.join(folder, f"{name}.lib") for name in json.load(handle)["macros"]]
    missing = [path for path in macros if not os.path.isfile(path)]
    if len(cells) < 15 or missing:
        raise FileNotFoundError(f"Liberty for the {corner} corner: {len(cells)} cell views, missing {missing}")
    return cells + macros


def clocks():
    """Functional clock ports and periods in ps."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        entries = json.load(handle)["clocks"]
    return [(entry["port"], 1000.0 * entry["period_ns"]) for entry in entries
            if entry["port"] != "test_clk" and entry["period_ns"]]


def preamble(database, corner, spef, pin_slews=None):
    """Tcl that loads one corner, with the functional mode's clocks, drivers and derates."""
    lines = [f"read_db {{{database}}}"]
    lines += [f"read_liberty {{{path}}}" for path in liberty_files(corner)]

    # Clocks of the functional mode, asynchronous and free of exceptions
    # The mode's own SDC is not read, because its crossing bounds ignore clock latency and would hide the launch.
    for port, period in clocks():
        lines.append(f"create_clock -name {port} -period {period:g} [get_ports {port}]")
    lines += [
        "set_case_analysis 0 [get_ports test_mode]",
        "set_case_analysis 0 [get_ports scan_en]",
        "set_load 10 [all_outputs]",
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
    ]

    # Port drivers
    # With pin_slews, the clock ports take the slew that the driving cell gives at each pin, without its delay.
    if pin_slews:
        names = " ".join(sorted(pin_slews))
        lines.append(f"set driven [lsearch -all -inline -not -regexp [lmap port [all_inputs] {{get_name $port}}] "
                     f"{{^({names.replace(' ', '|')})$}}]")
        lines.append("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $driven]")
        for port, slews in sorted(pin_slews.items()):
            for (side, edge), slew in zip((("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")), slews):
                lines.append(f"set_input_transition -{side} -{edge} {slew:.3f} [get_ports {port}]")
    else:
        lines.append("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]")

    # Parasitics
    if spef:
        lines.append(f"read_spef {{{spef}}}")
        lines.append('puts "session: parasitics from the SPEF"')
    else:
        lines.append(f"source {{{os.path.join(PLATFORM, 'setRC.tcl')}}}")
        lines.append("estimate_parasitics -placement")
        lines.append('puts "session: parasitics estimated from placement, no SPEF"')

    # Propagate a built tree
    lines += [
        "set tree 0",
        "foreach net [[ord::get_db_block] getNets] { if {[$net getSigType] eq \"CLOCK\"} { incr tree } }",
        "if {$tree} { set_propagated_clock [all_clocks] }",
        'puts "session: $tree clock nets in the tree"',
    ]
    return "\n".join(lines) + "\n"


def run(script, folder, name):
    """Run one openroad session on two threads; its log stays beside the script."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", path],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "\nError" in text or text.startswith("Error"):
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise RuntimeError(f"openroad failed in {log}: {'; '.join(errors[:3]) or f'exit {result.returncode}'}")
    return text
