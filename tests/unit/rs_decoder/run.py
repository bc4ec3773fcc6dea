#!/usr/bin/env python3
"""Build and run the RS decoder unit test for every forward width and the reverse decoder."""

import argparse
import concurrent.futures
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))
import rs  # noqa: E402

BUILD = REPO / "build" / "rs"
SOURCES = [
    "tap_gf_pkg.sv",
    "tap_gf_multiply.sv",
    "tap_gf_inverse.sv",
    "tap_rs_syndrome.sv",
    "tap_rs_ribm.sv",
    "tap_rs_chien.sv",
    "tap_rs_decoder_core.sv",
    "tap_rs_decoder_fwd.sv",
    "tap_rs_decoder_rev.sv",
]

# section numbers printed by the testbench
CLEAN_FULL_RATE = 0
RANDOM_ERRORS = 1
OVER_LIMIT = 2
MISCORRECTION = 3
BURSTS = 4
PARITY_AND_FILL = 5
ERRORS_FULL_RATE = 6
ERRORS_LANE_RATE = 7
RANDOM_GAPS = 8
CUT_BLOCK = 9
SINGLE_ERRORED = 10
SINGLE_CLEAN = 11
SECTION_NAMES = {
    CLEAN_FULL_RATE: "clean, full rate",
    RANDOM_ERRORS: "0 to 8 errors",
    OVER_LIMIT: "9 to 12 errors",
    MISCORRECTION: "decodes to another codeword",
    BURSTS: "bursts and line errors",
    PARITY_AND_FILL: "parity and fill byte",
    ERRORS_FULL_RATE: "8 errors, full rate",
    ERRORS_LANE_RATE: "8 errors, lane rate",
    RANDOM_GAPS: "random gaps",
    CUT_BLOCK: "cut blocks",
    SINGLE_ERRORED: "single errored block",
    SINGLE_CLEAN: "single clean block",
}


class Config:
    def __init__(self, name, reverse, symbols):
        self.name = name
        self.reverse = reverse
        self.symbols = symbols
        self.word_bytes = 4 if reverse else 8
        self.block_words = 256 // self.word_bytes
        self.output_words = 240 // self.word_bytes
        # lane rate: one marker and one block per lane, 33 words at 500 MHz or 65 at 250 MHz
        self.lane_cycles = 292.5 if reverse else 74.25


class Vectors:
    def __init__(self, config, rng):
        self.config = config
        self.rng = rng
        self.lines = []
        self.expected = []
        self.count = 0

    def idle(self, cycles, section):
        for _ in range(cycles):
            self.lines.append((section << 76))

    def words_of(self, block):
        size = self.config.word_bytes
        return [int.from_bytes(block[i:i + size], "little") for i in range(0, 256, size)]

    def send(self, block, section, gaps=None, words=None, must_drop=False, may_drop=False):
        """Queue one block; gaps[i] idle cycles go before word i."""
        config = self.config
        count = self.count & 0xFF
        self.count += 1
        data = self.words_of(block)
        sent = config.block_words if words is None else words
        for i in range(sent):
            if gaps:
                self.idle(gaps[i], section)
            flags = 0x4 | (0x2 if i == 0 else 0) | (0x1 if i == config.block_words - 1 else 0)
            self.lines.append((section << 76) | (flags << 72) | (count << 64) | data[i])
        if must_drop:
            status, symbols, out = 0, 0, bytes(block)
        else:
            corrected, found = rs.decode(bytes(block[1:]))
            if found < 0:
                status, symbols, out = 2, 0, bytes(block)
            else:
                status, symbols, out = (1 if found else 0), found, bytes(block[:1]) + corrected
        head = (section << 16) | (must_drop << 15) | (may_drop << 14) | (status << 12) | (symbols << 8) | count
        self.expected.append([head] + self.words_of(out)[:config.output_words])
        return status

    def write(self, stimulus_path, expected_path):
        self.lines.append(1 << 75)
        stimulus_path.write_text("".join(f"{line:020x}\n" for line in self.lines))
        rows = []
        for entry in self.expected:
            rows.extend(f"{value:016x}" for value in entry)
        rows.append(f"{1 << 63:016x}")
        rows.extend("0" * 16 for _ in range(self.config.output_words))
        expected_path.write_text("\n".join(rows) + "\n")


def codeword_block(rng):
    message = bytes(rng.randrange(256) for _ in range(239))
    return bytearray([0]) + bytearray(rs.encode(message))


def add_errors(rng, block, positions):
    for position in positions:
        block[position] ^= rng.randrange(1, 256)
    return block


def lane_gaps(config, rng):
    """Idle cycles before each word when a block arrives at the lane rate."""
    step = config.lane_cycles / (config.block_words + 1)
    gaps = []
    phase = step + rng.random()
    cycle = 0
    for _ in range(config.block_words):
        target = int(phase)
        gaps.append(max(0, target - cycle))
        cycle = max(cycle, target) + 1
        phase += step
    return gaps


def generate(config, seed):
    rng = random.Random(seed)
    vectors = Vectors(config, rng)
    words = config.block_words
    lane_tail = int(config.lane_cycles) - words

    # clean blocks back to back at full rate
    # The reverse decoder holds a clean block until the latency of a corrected one, and its two slots do not cover
    # that at full rate, so reverse blocks may be dropped here.
    for _ in range(24):
        vectors.send(codeword_block(rng), CLEAN_FULL_RATE, may_drop=config.reverse)
    vectors.idle(400, CLEAN_FULL_RATE)

    # single blocks after a long gap, for latency
    vectors.send(codeword_block(rng), SINGLE_CLEAN)
    vectors.idle(400, SINGLE_CLEAN)
    for _ in range(3):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 8))
        vectors.send(block, SINGLE_ERRORED)
        vectors.idle(400, SINGLE_ERRORED)

    # 0 to 8 errors anywhere in the codeword, at the lane rate
    for i in range(90):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), i % 9))
        vectors.send(block, RANDOM_ERRORS, gaps=lane_gaps(config, rng))

    # 9 to 12 errors
    for i in range(32):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 9 + i % 4))
        status = vectors.send(block, OVER_LIMIT, gaps=lane_gaps(config, rng))
        assert status in (1, 2)

    # 9 errors that bring the word within 8 symbols of another codeword
    for _ in range(8):
        block = codeword_block(rng)
        message = bytes(238) + bytes([rng.randrange(1, 256)])
        weight_17 = rs.encode(message)
        support = [i for i in range(255) if weight_17[i]]
        for i in rng.sample(support, 9):
            block[1 + i] ^= weight_17[i]
        status = vectors.send(block, MISCORRECTION, gaps=lane_gaps(config, rng))
        assert status == 1

    # bursts of bytes, and line errors spread by the descrambler
    for i in range(24):
        length = 1 + i % 8 if i < 16 else 9 + i % 8
        start = rng.randrange(1, 257 - length)
        block = add_errors(rng, codeword_block(rng), range(start, start + length))
        vectors.send(block, BURSTS, gaps=lane_gaps(config, rng))
    for i in range(12):
        block = codeword_block(rng)
        for _ in range(1 + i % 3):
            bit = rng.randrange(8, 2048 - 58)
            for tap in (0, 39, 58):
                block[(bit + tap) // 8] ^= 1 << ((bit + tap) % 8)
        vectors.send(block, BURSTS, gaps=lane_gaps(config, rng))

    # parity bytes and the fill byte
    for i in range(8):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(240, 256), 1 + i))
        vectors.send(block, PARITY_AND_FILL, gaps=lane_gaps(config, rng))
    for i in range(8):
        block = add_errors(rng, codeword_block(rng), [0])
        if i % 2:
            add_errors(rng, block, rng.sample(range(1, 256), 1 + i // 2))
        vectors.send(block, PARITY_AND_FILL, gaps=lane_gaps(config, rng))
    vectors.idle(400, PARITY_AND_FILL)

    # 8 errors in every block at full rate
    # Only the forward decoder at 8 symbols keeps up here; elsewhere blocks may be dropped.
    keeps_up = not config.reverse and config.symbols == 8
    for _ in range(40):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 8))
        vectors.send(block, ERRORS_FULL_RATE, may_drop=not keeps_up)
    vectors.idle(600, ERRORS_FULL_RATE)

    # 8 errors in every block at the lane rate, words back to back
    for i in range(40):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 8))
        vectors.send(block, ERRORS_LANE_RATE)
        vectors.idle(lane_tail + (1 if i % 4 == 0 else 0), ERRORS_LANE_RATE)
    vectors.idle(600, ERRORS_LANE_RATE)

    # random gaps inside and between blocks
    # Reverse words come at most one in two cycles here.
    choices = (2, 2, 3, 4, 6) if config.reverse else (0, 0, 0, 1, 2, 5)
    for _ in range(50):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(0, 256), rng.randrange(13)))
        gaps = [rng.choice(choices) for _ in range(words)]
        gaps[0] = rng.choice((0, 0, 3, 30, 150))
        vectors.send(block, RANDOM_GAPS, gaps=gaps)
    vectors.idle(600, RANDOM_GAPS)

    # a block cut by the next start of block
    for cut in (1, words // 3, words - 1):
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 4))
        vectors.send(block, CUT_BLOCK, words=cut, must_drop=True)
        block = add_errors(rng, codeword_block(rng), rng.sample(range(1, 256), 4))
        vectors.send(block, CUT_BLOCK)
        vectors.idle(200, CUT_BLOCK)
    return vectors


def build(config):
    directory = BUILD / config.name
    command = [
        "verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "tb_rs_decoder", "-Mdir", str(directory), "-o", "tb",
        f"-GREVERSE={int(config.reverse)}", f"-GFWD_RS_SYMBOLS={config.symbols}",
        "-y", str(REPO / "rtl" / "wrappers"), "-y", str(REPO / "rtl" / "macros"),
        "-CFLAGS", "-O1",
    ]
    command += [str(REPO / "rtl" / name) for name in SOURCES]
    command.append(str(REPO / "tests" / "unit" / "rs_decoder" / "tb_rs_decoder.sv"))
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / f"{config.name}.build.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    configs = [Config(f"fwd_n{n}", False, n) for n in (4, 5, 6, 7, 8)] + [Config("rev", True, 4)]
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()
    print("generating vectors", flush=True)
    for index, config in enumerate(configs):
        vectors = generate(config, args.seed * 100 + index)
        vectors.write(BUILD / f"{config.name}.stimulus.hex", BUILD / f"{config.name}.expected.hex")
        print(f"  {config.name}: {len(vectors.expected)} blocks, {len(vectors.lines)} input cycles", flush=True)

    results = {}
    for config in configs:
        print(f"building {config.name}", flush=True)
        if not build(config):
            print(f"  build failed, see {BUILD / (config.name + '.build.log')}")
            results[config.name] = None
            continue
        run = subprocess.run(
            [str(BUILD / config.name / "tb"), f"+stimulus={BUILD / (config.name + '.stimulus.hex')}",
             f"+expected={BUILD / (config.name + '.expected.hex')}"],
            capture_output=True, text=True, timeout=300)
        (BUILD / f"{config.name}.run.log").write_text(run.stdout + run.stderr)
        for line in run.stdout.splitlines():
            section = re.match(r"section (\d+):", line)
            if section:
                line += f" ({SECTION_NAMES[int(section.group(1))]})"
            if not line.startswith("- "):
                print("  " + line, flush=True)
        results[config.name] = run.stdout

    failures = 0
    print("summary")
    for config in configs:
        output = results[config.name]
        verdict = re.search(r"^(\d+) passed, (\d+) failed$", output or "", re.M)
        problems = []
        if verdict is None:
            problems.append("no result")
        elif int(verdict.group(2)) or not int(verdict.group(1)):
            problems.append(f"{verdict.group(2)} failed")
        if output and not config.reverse and config.symbols == 8:
            rate = re.search(rf"^section {ERRORS_FULL_RATE}: \d+ blocks, (\d+) dropped, ([\d.]+) cycles a block", output, re.M)
            if rate is None or int(rate.group(1)) or float(rate.group(2)) > 32.0:
                problems.append("does not sustain one errored block in 32 cycles")
        if output and config.reverse:
            clean = re.search(rf"^section {SINGLE_CLEAN}: 1 block, 0 dropped, latency (\d+) cycles", output, re.M)
            errored = re.search(rf"^section {SINGLE_ERRORED}: \d+ blocks, 0 dropped, [\d.]+ cycles a block, "
                                rf"latency (\d+) to (\d+) cycles", output, re.M)
            if clean is None or errored is None or not clean.group(1) == errored.group(1) == errored.group(2):
                problems.append("a clean block does not leave at the latency of a corrected one")
        if output:
            rate = re.search(rf"^section {ERRORS_LANE_RATE}: \d+ blocks, (\d+) dropped", output, re.M)
            if rate is None or int(rate.group(1)):
                problems.append("drops blocks at the lane rate")
        failures += bool(problems)
        print(f"  {config.name}: {'FAIL ' + ', '.join(problems) if problems else 'pass'}")
    print(f"{len(configs) - failures} passed, {failures} failed ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
