#!/usr/bin/env python3
"""Interface document against the RTL"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
TOP = "dendera_tap"

# Register names of the document and the signals that hold them in the register file
REGISTER_SIGNALS = {
    "ID": "ID_VALUE",
    "CTRL": "ctrl",
    "TIMEOUT": "timeout",
    "LANE_CFG": "lane_config",
    "STATUS": "status",
    "SCRATCH": "scratch",
    "CLEAR": "clear_pending",
}

# Counter names of the document and the events that feed them in the counter bank
COUNTER_EVENTS = {
    "FWD_BLOCKS": "fwd_block_done",
    "FWD_CORRECTED": "fwd_block_corrected",
    "FWD_UNCORRECTABLE": "fwd_block_uncorrectable",
    "FWD_SYMBOLS_CORRECTED": "fwd_symbols_corrected",
    "REV_BLOCKS": "rev_block_done",
    "REV_CORRECTED": "rev_block_corrected",
    "REV_UNCORRECTABLE": "rev_block_uncorrectable",
    "HEADER_ERRORS": "header_error",
    "STALE": "stale",
    "DROPPED": "dropped",
    "MISSING": "missing",
    "INFERRED": "inferred",
    "RETRANSMISSIONS": "retransmission",
    "BLOCK_DROPS": "block_drop",
    "REV_FRAMES_DROPPED": "rev_frame_dropped",
    "LOCK_LOSSES": "lock_loss",
}

REGS_FILES = ["wrappers/tap_sync.sv", "tap_link_reset.sv", "tap_config_link.sv", "tap_snapshot_link.sv",
              "tap_counter.sv", "tap_counter_bank.sv", "tap_regs.sv"]


class Unreadable(Exception):
    pass


mismatches = []


def mismatch(text):
    mismatches.append(text)
    print(f"MISMATCH {text}")


# Document tables

def sections(lines):
    """Map each heading to the index of its first line of text."""
    found = {}
    for index in range(len(lines) - 1):
        title, rule = lines[index].strip(), lines[index + 1].strip()
        if title and rule and set(rule) <= set("=-~") and len(rule) >= len(title):
            found[title] = index + 2
    return found


def list_table(lines, start):
    """Rows of the first list-table after a line, as lists of cell texts."""
    index = start
    while not lines[index].strip().startswith(".. list-table::"):
        index += 1
        if index == len(lines) or set(lines[index].strip()) <= set("=-") and lines[index].strip():
            raise Unreadable(f"no list-table after line {start}")
    rows, header = [], 0
    for line in lines[index + 1:]:
        text = line.strip()
        if not text:
            continue
        if not line.startswith("   "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text.startswith(":header-rows:"):
            header = int(text.split()[-1])
        elif text.startswith(":"):
            continue
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise Unreadable(f"list-table line not understood: {text}")
    if len(rows) <= header:
        raise Unreadable(f"empty list-table after line {start}")
    return rows[header:]


def simple_table(lines, start):
    """Rows of the first simple table after a line, joining continuation lines."""
    index = start
    while not re.match(r"^=+(\s+=+)+\s*$", lines[index]):
        index += 1
        if index == len(lines):
            raise Unreadable(f"no simple table after line {start}")
    spans = [match.span() for match in re.finditer(r"=+", lines[index])]
    rows, borders = [], 0
    for line in lines[index:]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            borders += 1
            if borders == 3:
                break
            continue
        if not line.strip():
            continue
        cells = [line[begin:(spans[number + 1][0] if number + 1 < len(spans) else None)].strip()
                 for number, (begin, _) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
    return rows[1:]


def bit_set(text):
    """Bits named as [h:l] or [n] in a field list, or as 'h:l' or 'a, b' in a bit column."""
    bits = set()
    for high, low in re.findall(r"\[(\d+)(?::(\d+))?\]", text) or re.findall(r"^(\d+)(?::(\d+))?$", text):
        bits |= set(range(int(low or high), int(high) + 1))
    if not bits and re.fullmatch(r"\d+(,\s*\d+)*", text):
        bits = {int(bit) for bit in text.split(",")}
    if not bits:
        raise Unreadable(f"no bits in '{text}'")
    return bits


def ranges(bits):
    """Bits as ranges, highest first, as [31:9] [5]."""
    groups = []
    for bit in sorted(bits):
        if groups and bit == groups[-1][1] + 1:
            groups[-1][1] = bit
        else:
            groups.append([bit, bit])
    return " ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(groups)) or "none"


def number(text):
    text = text.replace("_", "")
    if text == "reads 0":
        return 0
    if not re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", text):
        raise Unreadable(f"not a number: '{text}'")
    return int(text, 0)


def read_document(path, injections):
    lines = path.read_text().splitlines()
    heads = sections(lines)
    for head in ("Ports", "Register map", "Counters"):
        if head not in heads:
            raise Unreadable(f"no section '{head}' in {path}")

    # Alter rows named on the command line
    applied = set()

    def apply(rows, columns):
        for row in rows:
            key = row[0].strip("`")
            for target, column, value in injections:
                if target == key and column in columns:
                    print(f"inject {key} {column}: '{row[columns[column]]}' becomes '{value}'")
                    row[columns[column]] = value
                    applied.add((target, column, value))
        return rows

    # Put the name first in every row
    ports = apply(list_table(lines, heads["Ports"]), {"width": 1, "direction": 2})
    registers = [[cells[1], cells[0], *cells[2:]] for cells in list_table(lines, heads["Register map"])]
    registers = apply(registers, {"address": 1, "access": 2, "reset": 3, "fields": 5})
    counters = [[cells[1], cells[0], *cells[2:]] for cells in simple_table(lines, heads["Counters"])]
    counters = apply(counters, {"address": 1, "bit": 3})
    heading = next((index for index, line in enumerate(lines) if line.startswith("STATUS bits")), None)
    if heading is None:
        raise Unreadable("no STATUS bits table")
    status = simple_table(lines, heading - 1)
    for injection in set(injections) - applied:
        raise Unreadable(f"--inject {injection[0]}:{injection[1]} matches no row and column")
    return ports, registers, status, counters


# RTL

def run(command, what):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{what} timed out")
    if result.returncode != 0:
        raise Unreadable(f"{what} failed: {(result.stdout + result.stderr).strip()[-400:]}")
    return result.stdout


def rtl_ports(build):
    """Name, width and direction of every port of the elaborated top."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / "sim" / "asap7_cells.sv")] + sorted(str(path) for path in (RTL / "macros").glob("*.sv"))
    for pattern in design["files"]:
        files += sorted(str(path) for path in ROOT.glob(pattern))
    netlist = build / "top.json"
    script = f"read_slang --top {TOP} {' '.join(files)}; hierarchy -top {TOP}; blackbox {TOP}; write_json {netlist}"
    run(["yosys", "-q", "-p", script], "yosys")
    module = json.loads(netlist.read_text())["modules"][TOP]
    return {name: (len(port["bits"]), {"input": "in", "output": "out"}[port["direction"]])
            for name, port in module["ports"].items()}


def literal(text):
    """Value of a SystemVerilog sized literal."""
    match = re.fullmatch(r"(\d+)?'([dhb])([0-9A-Fa-f_]+)", text.strip())
    if not match:
        raise Unreadable(f"not a literal: '{text}'")
    return int(match[3].replace("_", ""), {"d": 10, "h": 16, "b": 2}[match[2]])


def widths(text):
    """Width of every logic declaration and localparam in a module."""
    found = {}
    for high, low, names in re.findall(r"^\s*(?:input|output)?\s*logic\s+\[(\d+):(\d+)\]\s+([\w,\s]+?)\s*[;,=]", text,
                                       re.MULTILINE):
        for name in names.split(","):
            found[name.strip()] = int(high) - int(low) + 1
    for names in re.findall(r"^\s*(?:input|output)?\s*logic\s+([A-Za-z_][\w,\s]*?)\s*[;,]", text, re.MULTILINE):
        for name in names.split(","):
            found.setdefault(name.strip(), 1)
    return found


def concatenation(expression, sizes):
    """Parts of a concatenation from bit 0 up, as (low bit, width, term)."""
    expression = expression.strip()
    terms = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    parts, low = [], 0
    for term in reversed([term.strip() for term in terms]):
        if re.fullmatch(r"\d+'[dhb][0-9A-Fa-f_]+", term):
            width = int(term.split("'")[0])
        elif term.lstrip("~") in sizes:
            width = sizes[term.lstrip("~")]
        else:
            raise Unreadable(f"term '{term}' of '{expression}' has no known width")
        parts.append((low, width, term))
        low += width
    return parts


def rtl_registers():
    """Address, access, field bits and reset signal of every register that the address decode serves."""
    text = re.sub(r"//[^\n]*", "", (RTL / "tap_regs.sv").read_text())
    sizes = widths(text)
    constants = {name: literal(value) for name, value in
                 re.findall(r"localparam\s+logic\s+\[\d+:\d+\]\s+(\w+)\s*=\s*([^;]+);", text)}
    for name in constants:
        sizes[name] = int(re.search(rf"logic\s+\[(\d+):0\]\s+{name}\b", text)[1]) + 1

    # Read decode
    case = re.search(r"case\s*\(word\)(.*?)endcase", text, re.DOTALL)
    if not case:
        raise Unreadable("no read case on word in tap_regs")
    registers = {}
    for line in case[1].strip().splitlines():
        found = re.fullmatch(r"\s*(6'd\d+|default):\s*register_value\s*=\s*(.+);\s*", line)
        if not found:
            raise Unreadable(f"read case line not understood: {line.strip()}")
        if found[1] == "default":
            if literal(found[2]) != 0:
                raise Unreadable("unmapped reads do not return 0")
            continue
        expression = found[2]
        gathered = re.search(rf"assign\s+{expression}\s*=\s*(\{{[^;]*\}});", text)
        parts = concatenation(gathered[1] if gathered else expression, sizes)
        signals = [term.lstrip("~") for _, _, term in parts if not re.match(r"\d+'", term)]
        register = expression if gathered else (signals[0] if len(signals) == 1 else None)
        if register not in REGISTER_SIGNALS.values():
            raise Unreadable(f"read of word {found[1]} holds no known register: {expression}")
        bits = {bit for low, width, term in parts if not re.match(r"\d+'", term) for bit in range(low, low + width)}
        registers[register] = {"word": literal(found[1]), "read": True, "written": set(), "bits": bits}

    # Write decode and the bits each write takes
    strobes = re.findall(r"assign\s+(write_\w+)\s*=\s*access\s*&&\s*reg_we\s*&&\s*word\s*==\s*(6'd\d+);", text)
    unread = set(re.findall(r"assign\s+(write_\w+)\s*=", text)) - {strobe for strobe, _ in strobes}
    if unread:
        raise Unreadable(f"write decode not understood: {', '.join(sorted(unread))}")
    for strobe, word in strobes:
        taken = re.findall(rf"{strobe}\b[^;]*?(\w+)\s*<=\s*reg_wdata(?:\[(\d+):(\d+)\])?;", text)
        taken += re.findall(rf"(\w+)\s*<=[^;]*\(\s*{strobe}\s*\?\s*reg_wdata(?:\[(\d+):(\d+)\])?\s*:", text)
        if len(taken) != 1:
            raise Unreadable(f"{strobe} writes {len(taken)} registers")
        target, high, low = taken[0]
        if not high:
            high, low = sizes["reg_wdata"] - 1, 0
        entry = registers.setdefault(target, {"word": literal(word), "read": False, "written": set(), "bits": set()})
        if entry["word"] != literal(word):
            mismatch(f"RTL {target} is read at word {entry['word']} and written at word {literal(word)}")
        entry["written"] = set(range(int(low), int(high) + 1))
        if not entry["read"]:
            entry["bits"] = entry["written"]

    # Counter window
    window = re.search(r"counter_read\s*=\s*!reg_we\s*&&\s*word\s*>=\s*(6'd\d+)\s*&&\s*word\s*<=\s*(6'd\d+);", text)
    index = re.search(r"read_counter\s*<=\s*reg_addr\[5:2\]\s*\^\s*(4'd\d+);", text)
    if not window or not index:
        raise Unreadable("no counter window or counter index in tap_regs")
    counter_words = range(literal(window[1]), literal(window[2]) + 1)
    counter_index = {word: (word & 15) ^ literal(index[1]) for word in counter_words}
    return registers, counter_words, counter_index, constants


def rtl_counters():
    """Position of each counter event in the counter bank, and the counter's width and ceiling."""
    bank = re.sub(r"//[^\n]*", "", (RTL / "tap_counter_bank.sv").read_text())
    order = re.search(r"SINGLE_INDEX\s*=\s*\{([^}]*)\}", bank)
    pulses = re.search(r"single_event\s*<=\s*\{([^}]*)\}", bank)
    if not order or not pulses:
        raise Unreadable("no SINGLE_INDEX or single_event in tap_counter_bank")
    indices = [literal(value) for value in order[1].split(",")][::-1]
    events = [name.strip() for name in pulses[1].split(",")][::-1]
    if len(indices) != len(events):
        raise Unreadable("SINGLE_INDEX and single_event differ in length")
    position = dict(zip(events, indices))
    held = dict(re.findall(r"(\w+)\s*<=\s*(\w+);", bank))
    sums = {target: source for target, source in re.findall(r"(\w+)\s*<=\s*\d+'\((\w+)\[0\]\)", bank)}
    for clear, increment in re.findall(r"\.clear\s*\(clear\[(\d+)\]\)\s*,\s*\.increment\((\w+)\)", bank):
        source = held.get(increment) or sums.get(increment)
        if not source:
            raise Unreadable(f"counter {clear} counts {increment}, which has no source")
        position[source] = int(clear)
    if sorted(position.values()) != list(range(16)):
        raise Unreadable(f"counter bank positions {sorted(position.values())} are not 0 to 15")
    counter = re.sub(r"//[^\n]*", "", (RTL / "tap_counter.sv").read_text())
    width = re.search(r"output\s+logic\s+\[(\d+):0\]\s+value", counter)
    ceiling = re.search(r"sum\[\d+\]\)\s*begin\s*value\s*<=\s*([^;]+);", counter)
    if not width or not ceiling:
        raise Unreadable("no width or saturation value in tap_counter")
    return position, int(width[1]) + 1, literal(ceiling[1])


def reset_values(build, words):
    """Read value of every word and every counter while all domains are held in reset."""
    bench = build / "reset_bench.sv"
    probes = "\n".join(f'        reg_addr = 8\'d{4 * word}; #1 $display("word %0d %h", {word}, dut.register_value);'
                       for word in words)
    probes += "\n" + "\n".join(f'        $display("counter {index} %h", dut.u_counters.count[{index}]);'
                               for index in range(16))
    bench.write_text(f"""`timescale 1ns / 1ps
module reset_bench;
    logic clock = 1'b0;
    logic [7:0] reg_addr = 8'd0;
    always #1 clock = !clock;
    tap_regs dut (.pclk(clock), .pclk_rst_n(1'b0), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(reg_addr),
                  .reg_wdata(32'd0), .cclk(clock), .cclk_rst_n(1'b0), .fck0(clock), .fck0_rst_n(1'b0),
                  .fck1(clock), .fck1_rst_n(1'b0), .rck(clock), .rck_rst_n(1'b0), .deskew_aligned(1'b0),
                  .rp_set(1'b0), .fwd_block_done(1'b0), .fwd_block_corrected(1'b0), .fwd_block_uncorrectable(1'b0),
                  .fwd_symbols_corrected(4'd0), .rev_block_done(1'b0), .rev_block_corrected(1'b0),
                  .rev_block_uncorrectable(1'b0), .header_error(1'b0), .stale(1'b0), .dropped(1'b0),
                  .missing(9'd0), .inferred(1'b0), .retransmission(1'b0), .block_drop(7'd0),
                  .rev_frame_dropped(1'b0), .lock_loss(3'd0), .fwd0_locked(1'b0), .fwd1_locked(1'b0),
                  .rev_locked(1'b0));
    initial begin
        #20;
{probes}
        $finish;
    end
endmodule
""")
    image = build / "reset_bench.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_bench", str(bench)] +
        [str(RTL / name) for name in REGS_FILES], "iverilog")
    values = {}
    for kind, key, value in re.findall(r"^(word|counter) (\d+) (\S+)$", run(["vvp", "-n", str(image)], "vvp"),
                                       re.MULTILINE):
        if not re.fullmatch(r"[0-9a-f]{8}", value):
            raise Unreadable(f"{kind} {key} reads {value} in reset")
        values[(kind, int(key))] = int(value, 16)
    if len(values) != len(words) + 16:
        raise Unreadable(f"reset bench printed {len(values)} of {len(words) + 16} values")
    return values


def field_bit(name, text, offset_of):
    """Register bit behind an output of the register file, through the configuration link that carries it."""
    driver = re.search(rf"assign\s+{name}\s*=\s*(\w+)\[(\d+)\];", text)
    if not driver:
        return None
    link = re.search(rf"\.src_data\s*\(([^)]*)\)[^;]*?\.dst_data\s*\({driver[1]}\)", text, re.DOTALL)
    if not link:
        return None
    for low, width, term in offset_of(link[1]):
        if low <= int(driver[2]) < low + width:
            return term, int(driver[2]) - low
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", nargs="?", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--inject", action="append", default=[], metavar="ROW:COLUMN=VALUE",
                        help="alter one cell of the port, register or counter tables before the comparison")
    parser.add_argument("--build", default=str(ROOT / "build" / "interface_check"))
    args = parser.parse_args()

    try:
        injections = []
        for text in args.inject:
            found = re.fullmatch(r"([\w ]+):(\w+)=(.*)", text)
            if not found:
                raise Unreadable(f"--inject '{text}' is not ROW:COLUMN=VALUE")
            injections.append(tuple(found.groups()))
        for tool in ("yosys", "iverilog", "vvp"):
            if not shutil.which(tool):
                raise Unreadable(f"missing tool {tool}")
        document = Path(args.document)
        if not document.is_file():
            raise Unreadable(f"missing document {document}")
        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)

        # Read the document
        print(f"reading {document}")
        ports, registers, status, counters = read_document(document, injections)
        print(f"  {len(ports)} ports, {len(registers)} register rows, {len(status)} status rows, "
              f"{len(counters)} counters")

        # Compare the ports
        print(f"elaborating {TOP} with yosys read_slang")
        actual = rtl_ports(build)
        print(f"  {len(actual)} ports")
        listed = {}
        for row in ports:
            if len(row) != 6 or not re.fullmatch(r"``(\w+)``", row[0]) or not row[1].isdigit() \
                    or row[2] not in ("in", "out"):
                raise Unreadable(f"port row not understood: {row}")
            listed[row[0].strip("`")] = (int(row[1]), row[2])
        for name in sorted(set(listed) | set(actual)):
            if name not in actual:
                mismatch(f"port {name} is in the document but not in {TOP}")
            elif name not in listed:
                mismatch(f"port {name} (width {actual[name][0]}, {actual[name][1]}) is missing from the document")
            elif listed[name] != actual[name]:
                mismatch(f"port {name}: document width {listed[name][0]} {listed[name][1]}, "
                         f"RTL width {actual[name][0]} {actual[name][1]}")
        print(f"compared {len(listed)} port rows")

        # Read the register decode
        print("reading the address decode of tap_regs")
        decoded, counter_words, counter_index, constants = rtl_registers()
        text = re.sub(r"//[^\n]*", "", (RTL / "tap_regs.sv").read_text())
        sizes = widths(text)
        print(f"  {len(decoded)} registers, counters at words {counter_words[0]} to {counter_words[-1]}")
        print("reading reset values with Icarus, every domain in reset")
        resets = reset_values(build, sorted({entry["word"] for entry in decoded.values()} | set(counter_words)))

        # Compare the register map
        signals = {signal: name for name, signal in REGISTER_SIGNALS.items()}
        seen = set()
        counter_row = None
        for row in registers:
            if len(row) != 6:
                raise Unreadable(f"register row not understood: {row}")
            name, address, access, reset, _, fields = row
            if name == "counters":
                counter_row = row
                continue
            name = name.strip("`")
            if name not in REGISTER_SIGNALS:
                raise Unreadable(f"register {name} has no signal in the register file")
            entry = decoded.get(REGISTER_SIGNALS[name])
            if not entry:
                mismatch(f"register {name} is in the document but not in the address decode")
                continue
            seen.add(REGISTER_SIGNALS[name])
            word = entry["word"]
            rtl_access = {(True, True): "RW", (True, False): "RO", (False, True): "WO"}[
                (entry["read"], bool(entry["written"]))]
            if number(address) != 4 * word:
                mismatch(f"register {name}: document address {address}, RTL 0x{4 * word:02X}")
            if access != rtl_access:
                mismatch(f"register {name}: document access {access}, RTL {rtl_access}")
            if number(reset) != resets[("word", word)]:
                mismatch(f"register {name}: document reset value {reset}, RTL 0x{resets[('word', word)]:08X}")
            if entry["read"] and entry["written"] and entry["written"] != entry["bits"]:
                mismatch(f"register {name}: RTL writes {ranges(entry['written'])} and reads {ranges(entry['bits'])}")
            if fields == "see below":
                rows = [cells for cells in status if cells[1] != "0"]
                if name != "STATUS" or not rows:
                    raise Unreadable(f"register {name} points below, and only STATUS has a table")
                bits = set().union(*(bit_set(cells[0]) for cells in rows))
            else:
                bits = bit_set(fields)
            if bits != entry["bits"]:
                mismatch(f"register {name}: document field bits {ranges(bits)}, RTL {ranges(entry['bits'])}")

            # Match named fields to the bits that reach their destination
            for bit, field in re.findall(r"\[(\d+)\]\s*``(\w+)``", fields):
                found = field_bit(field, text, lambda expression: concatenation(expression, sizes))
                if not found:
                    raise Unreadable(f"field {field} of {name} has no driver through a configuration link")
                if found != (REGISTER_SIGNALS[name], int(bit)):
                    mismatch(f"field {name}.{field}: document bit {bit}, RTL {found[0]}[{found[1]}]")
        for signal, entry in decoded.items():
            if signal not in seen:
                mismatch(f"RTL register {signals.get(signal, signal)} at 0x{4 * entry['word']:02X} "
                         "is missing from the document")
        print(f"compared {len(registers)} register rows")

        # Compare the counter window
        if not counter_row:
            raise Unreadable("no counters row in the register map")
        span = re.fullmatch(r"(0x[0-9A-F]+) to (0x[0-9A-F]+)", counter_row[1])
        if not span:
            raise Unreadable(f"counter addresses not understood: {counter_row[1]}")
        if (number(span[1]), number(span[2])) != (4 * counter_words[0], 4 * counter_words[-1]):
            mismatch(f"counters: document {counter_row[1]}, RTL 0x{4 * counter_words[0]:02X} "
                     f"to 0x{4 * counter_words[-1]:02X}")
        if any(entry["word"] in counter_words for entry in decoded.values()):
            mismatch("RTL decodes a register inside the counter window")
        if counter_row[2] != "RO":
            mismatch(f"counters: document access {counter_row[2]}, RTL RO")
        position, width, ceiling = rtl_counters()
        ceiling_text = re.search(r"saturating at (0x[0-9A-F_]+)", counter_row[5])
        if not ceiling_text or bit_set(counter_row[5]) != set(range(width)) or number(ceiling_text[1]) != ceiling:
            mismatch(f"counters: document fields '{counter_row[5]}', RTL [{width - 1}:0] saturating at 0x{ceiling:X}")
        for word in counter_words:
            if resets[("counter", counter_index[word])] != number(counter_row[3]):
                mismatch(f"counter at 0x{4 * word:02X}: document reset value {counter_row[3]}, "
                         f"RTL 0x{resets[('counter', counter_index[word])]:08X}")

        # Compare each counter's address and clear bit
        named = set()
        for row in counters:
            if len(row) != 4 or not re.fullmatch(r"``(\w+)``", row[0]) or not row[3].isdigit():
                raise Unreadable(f"counter row not understood: {row}")
            name = row[0].strip("`")
            named.add(name)
            if name not in COUNTER_EVENTS:
                raise Unreadable(f"counter {name} has no event in the counter bank")
            event = COUNTER_EVENTS[name]
            if event not in position:
                mismatch(f"counter {name}: event {event} feeds no counter")
                continue
            index = position[event]
            word = next((word for word in counter_words if counter_index[word] == index), None)
            if word is None or number(row[1]) != 4 * word:
                mismatch(f"counter {name}: document address {row[1]}, RTL reads counter {index} at "
                         + (f"0x{4 * word:02X}" if word is not None else "no address"))
            if int(row[3]) != index:
                mismatch(f"counter {name}: document CLEAR bit {row[3]}, RTL clear[{index}]")
        unnamed = set(position) - set(COUNTER_EVENTS.values())
        if unnamed:
            raise Unreadable(f"counter events without a document name: {', '.join(sorted(unnamed))}")
        for name, event in COUNTER_EVENTS.items():
            if event in position and name not in named:
                mismatch(f"RTL counter {position[event]} ({event}) is missing from the document")
        print(f"compared {len(counters)} counter rows")

        # Compare the STATUS bit groups with the read value
        zero = [cells for cells in status if cells[1] == "0"]
        status_entry = decoded.get("status")
        if status_entry and zero and bit_set(zero[0][0]) & status_entry["bits"]:
            mismatch(f"STATUS bits {zero[0][0]} are listed as 0 but the RTL drives {ranges(status_entry['bits'])}")
        covered = set().union(*(bit_set(cells[0]) for cells in status))
        if covered != set(range(32)):
            mismatch(f"STATUS table covers {ranges(covered)}, not [31:0]")
    except Unreadable as problem:
        print(f"ERROR {problem}")
        print("FAIL interface check could not run")
        return 1

    if mismatches:
        print(f"FAIL {len(mismatches)} mismatches between {args.document} and the RTL")
        return 1
    print("PASS the interface document matches the RTL's ports, registers and counters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
