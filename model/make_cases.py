"""Test vector generator for the tap testbench"""

import os
import random
import sys
import time as clock

from . import farend
from . import line
from . import tap

NS = 1000
US = 1_000_000
COMMAND = "python3 -m model.make_cases"
OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# scenario helpers
def base_scenario(name, seed, duration_us):
    s = farend.Scenario(name, seed)
    s.duration = duration_us * US
    s.end_time = duration_us * US
    for domain in range(5):
        s.events.append((100 * NS + 7 * NS * domain, 2, domain, 0, 0))
    return s


def mixed_lengths(seed, count, low=0, high=29):
    rng = random.Random(seed)
    lengths = [rng.randint(low, high) for _ in range(count)]
    return lambda n: lengths[n] if n < count else None


def sprinkle_errors(seed, first, last, every, bits, width):
    """Flip a few line bits in every so many blocks, never in two blocks in a row."""
    rng = random.Random(seed)
    errors = {}
    for block in range(first, last, every):
        words = 32 if width == 64 else 64
        flips = []
        for _ in range(bits):
            flips.append((rng.randrange(1, words - 2), rng.randrange(width)))
        errors[block] = flips
    return errors


def correctable_errors(seed, first, last, share, width=64):
    """Flip one or two line bits in about a share of the blocks, each block drawn on its own."""
    rng = random.Random(seed)
    words = 32 if width == 64 else 64
    errors = {}
    for block in range(first, last):
        if rng.random() < share:
            errors[block] = [(rng.randrange(1, words - 2), rng.randrange(width)) for _ in range(rng.randint(1, 2))]
    return errors


def burst_errors(words, width, seed, count=14):
    """Flip enough line bits to make one block uncorrectable."""
    rng = random.Random(seed)
    flips = []
    for position in rng.sample(range(2, words - 2), count):
        flips.append((position, rng.randrange(width)))
    return flips


BLOCK_BITS = 2048


def symbols_in_error(flips, width):
    """Return {block: code bytes in error} that line bit flips leave after the descrambler."""
    bits = set()
    for block, positions in flips.items():
        for word, bit in positions:
            start = BLOCK_BITS * block + width * word + bit
            bits ^= {start, start + 39, start + 58}
    hit = {}
    for position in bits:
        block, offset = divmod(position, BLOCK_BITS)
        # byte 0 is the fill byte outside the code
        if offset >= 8:
            hit.setdefault(block, set()).add(offset // 8)
    return hit


def symbol_errors(seed, targets, width, spill=False):
    """Return line bit flips that give each block of targets exactly its number of symbol errors.

    One line bit becomes three bits after the descrambler, so a block gets a single symbol error only from a flip
    at the end of the block before it. With spill set, such flips may put one error into the next block when that
    block is a target too; otherwise every error stays inside its own block."""
    rng = random.Random(seed)
    words = BLOCK_BITS // width
    limit = BLOCK_BITS - 58
    flips = {}
    for block in sorted(targets):
        wanted = targets[block]
        before = {block - 1: flips[block - 1]} if block - 1 in flips else {}
        carried = len(symbols_in_error(before, width).get(block, ()))
        if carried == wanted:
            continue
        for _ in range(200000):
            trial = [(rng.randrange(words), rng.randrange(width)) for _ in range(rng.randint(1, 3))]
            inside = all(word * width + bit < limit for word, bit in trial)
            if not inside and not (spill and block + 1 in targets):
                continue
            hit = symbols_in_error({**before, block: trial}, width)
            if len(hit.get(block, ())) != wanted:
                continue
            following = len(hit.get(block + 1, ()))
            if following and (block + 1 not in targets or following > targets[block + 1] or following > 2):
                continue
            flips[block] = trial
            break
        else:
            raise SystemExit("no line errors give block %d %d symbol errors" % (block, wanted))
    return flips


def check_symbol_errors(built, wanted_forward, wanted_reverse):
    """Decode both directions as the model does and check the symbol errors of every block."""
    for lines, clean, word_bytes, wanted in ((built.forward_line, built.forward_clean, 8, wanted_forward),
                                              (built.reverse_line, built.reverse_clean, 4, wanted_reverse)):
        for block, (_, symbols, _) in enumerate(tap.decode_direction(lines, word_bytes, clean)):
            assert symbols == wanted.get(block, 0), (block, symbols, wanted.get(block, 0))


def reverse_fill(seed, low=0, high=58, start=0):
    rng = random.Random(seed)
    return lambda time: rng.randint(low, high) if time >= start else None


# cases
def case_workload():
    s = base_scenario("workload", 11, 20)
    s.notes = "sustained traffic at full rate in both directions with a few correctable errors"
    last_start = 17 * US
    s.packet_length = mixed_lengths(12, 100000)
    s.may_start = lambda time, n: time < last_start
    s.reverse_frame = reverse_fill(13, start=0)
    s.forward_errors = sprinkle_errors(14, 12, 230, 13, 2, 64)
    s.reverse_errors = sprinkle_errors(15, 6, 60, 11, 1, 32)
    return s


def verdict_block(built, n, attempt, frame_type):
    for frame in built.frames:
        if frame.n == n and frame.attempt == attempt and frame.frame_type == frame_type:
            return frame.start[0]
    raise SystemExit("no verdict for %d.%d" % (n, attempt))


def widen(counters, names, high=0xFFFFFFFF, low=0):
    for name in names:
        counters[name] = (low, high)


def clear_bits(names):
    """Return the CLEAR value that clears the named counters."""
    return sum(1 << ((address - 0x20) // 4) for address, name in tap.COUNTERS if name in names)


def case_capacity():
    s = base_scenario("capacity", 21, 10)
    s.notes = ("forward lanes at 1 GHz (8 GB/s), twice the lane rate and within one word a core cycle per lane; "
               "the decoder drops whole blocks when FWD_RS_SYMBOLS is below 8")
    # Keep each lane below one word a core cycle: a lane that outruns cclk overflows its 8-entry elastic
    # buffer inside every block, so no block could reach the decoder path that this case measures.
    s.lane_periods = [1000, 1000, 4000]
    s.first_edges = [1000, 1230, 2210]
    s.packet_length = mixed_lengths(22, 100000, 20, 29)
    s.may_start = lambda time, n: time < 7 * US
    s.reverse_frame = reverse_fill(23, 0, 20)
    s.receiver_delay = 300 * NS

    def adjust(built, forward, reverse, counters):
        for item in forward:
            item.kind = 3 if item.kind == 3 else 2
            item.mask &= ~0x18
        widen(counters, ["FWD_BLOCKS", "FWD_CORRECTED", "FWD_UNCORRECTABLE", "FWD_SYMBOLS_CORRECTED", "DROPPED",
                         "MISSING", "STALE"])
        # whole-block drops depend on FWD_RS_SYMBOLS (none at 8, which takes 9 GB/s)
        widen(counters, ["BLOCK_DROPS"])
        # the record port runs near its 9 GB/s, so reverse frames that do not fit may be dropped
        for item in reverse:
            item.kind = 3
        widen(counters, ["REV_FRAMES_DROPPED"])
        return forward, reverse, counters

    s.adjust = adjust
    s.loose = True
    return s


def case_capacity_corrected():
    s = base_scenario("capacity_corrected", 41, 10)
    s.notes = ("forward lanes at 1 GHz (8 GB/s) as in capacity, with one or two line bit errors in about 7 of 8 "
               "forward blocks from 1.2 us to 9.7 us; no block may be dropped, which needs FWD_RS_SYMBOLS 8 "
               "(9 GB/s for blocks with errors)")
    s.rs_symbols = 8
    # Keep each lane below one word a core cycle, as in capacity, so that the elastic buffers pass every block.
    s.lane_periods = [1000, 1000, 4000]
    s.first_edges = [1000, 1230, 2210]
    s.packet_length = mixed_lengths(42, 100000, 20, 29)
    s.may_start = lambda time, n: time < 7 * US
    s.reverse_frame = reverse_fill(43, 0, 20)
    s.receiver_delay = 300 * NS

    # Clear FWD_BLOCKS and BLOCK_DROPS at 1 us, so that their end reads count the blocks taken and dropped since.
    # The bench measures throughput only in workload and capacity, and this window stands in for it here.
    window = 1000 * NS
    write_register(s, window, 0x18, clear_bits(["FWD_BLOCKS", "BLOCK_DROPS"]))

    # Keep the blocks at both ends of the window clean. A corrected block leaves the decoder later than a clean one,
    # so a window that opens among corrected blocks and closes among clean ones counts extra blocks. The errors
    # also end 300 ns before the end time, because the model counts FWD_CORRECTED up to it and the bench reads later.
    probe = farend.Line(s)
    first = min(b for b in range(probe.forward_blocks) if probe.forward_start(b) >= window + 200 * NS)
    last = max(b for b in range(probe.forward_blocks) if probe.forward_end(b) + 300 * NS <= s.end_time)
    s.forward_errors = correctable_errors(44, first, last + 1, 7 / 8)

    def adjust(built, forward, reverse, counters):
        # the record port runs near its 9 GB/s, so reverse frames that do not fit may be dropped
        for item in reverse:
            item.kind = 3
        widen(counters, ["REV_FRAMES_DROPPED"])
        return forward, reverse, counters

    def verify(built, outcomes):
        for outcome in outcomes:
            assert outcome.counters.high["FWD_UNCORRECTABLE"] == 0, "an injected error is not correctable"
        flips = [len(f) for f in s.forward_errors.values()]
        print("case capacity_corrected: line errors in %d of blocks %d to %d (%.1f%%), %d with one bit, %d with two"
              % (len(flips), first, last, 100.0 * len(flips) / (last - first + 1), flips.count(1), flips.count(2)))

    s.adjust = adjust
    s.verify = verify
    return s


def case_rev_capacity():
    s = base_scenario("rev_capacity", 191, 12)
    s.notes = ("reverse lane at 1 GHz (4 GB/s), forward lanes at 500 MHz without packets; from 1.2 us every reverse "
               "block carries data frames of 28 and 29 payload words and 1 to 7 symbol errors, so every block is "
               "corrected; REV_BLOCKS, REV_CORRECTED and BLOCK_DROPS cleared at 1 us; no block may be dropped")
    # Keep the reverse lane below one word a core cycle, so that its elastic buffer passes every block.
    s.lane_periods = [2000, 2000, 1000]
    s.may_start = lambda time, n: False
    probe = farend.Line(s)

    # Clear the block counters at 1 us, so that their end reads count the blocks taken and dropped since
    window = 1000 * NS
    write_register(s, window, 0x18, clear_bits(["REV_BLOCKS", "REV_CORRECTED", "BLOCK_DROPS"]))

    # Fill the blocks between 200 ns after the clear and 300 ns before the end with two frames each
    # The blocks at both ends of the window stay clean, as in capacity_corrected.
    period = s.lane_periods[2]
    row = [b for b in range(probe.reverse_blocks)
           if probe.reverse_start(b) >= window + 200 * NS and probe.reverse_end(b) + 300 * NS <= s.end_time]

    def reverse_frame(time):
        block, position = divmod((time - s.first_edges[2]) // period, 65)
        if block not in row:
            return None
        return {2: 28, 31: 29}.get(position)

    s.reverse_frame = reverse_frame
    # Give the last block at least two errors, since a single one needs a flip that reaches the block after it
    targets = {block: 1 + number % 7 for number, block in enumerate(row)}
    targets[row[-1]] = max(targets[row[-1]], 2)
    s.reverse_errors = symbol_errors(192, targets, 32, spill=True)

    def adjust(built, forward, reverse, counters):
        # The reverse record buffer cannot log frames at this rate, so frames that do not fit are dropped
        for item in reverse:
            item.kind = 3
        widen(counters, ["REV_FRAMES_DROPPED"])
        return forward, reverse, counters

    def verify(built, outcomes):
        check_symbol_errors(built, {}, targets)
        frames = [f for f in built.frames if f.start[0] in row]
        assert len(frames) == 2 * len(row) and all(len(f.words) in (29, 30) for f in frames)
        print("case rev_capacity: reverse blocks %d to %d (%d in a row) each carry two frames and 1 to 7 symbol "
              "errors, %.1f MB/s offered" % (row[0], row[-1], len(row), 65 * 4 * 1000.0 / (65 * period / NS)))

    s.adjust = adjust
    s.verify = verify
    return s


def case_skew():
    s = base_scenario("skew", 31, 10)
    s.notes = ("16 words of lane skew with fwd1 late (bit offsets 0 and 31), then the deserializers move so that "
               "fwd0 is 16 words late (offsets 31 and 0); both lanes relock and deskew pairs the new order")
    s.skew = [0, 16]
    s.offsets = [0, 31, 7]
    s.first_edges = [1000, 1000, 2210]
    s.lead_blocks = 10
    s.packet_length = mixed_lengths(32, 100000)
    s.may_start = lambda time, n: time < 8 * US
    s.reverse_frame = reverse_fill(33, 0, 30)
    s.forward_errors = sprinkle_errors(34, 20, 140, 9, 1, 64)
    for block in (73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 83):
        s.forward_errors.pop(block, None)

    # move fwd0 31 words later and one bit on, fwd1 one bit on (offset 31 becomes 0 a word earlier)
    s.lane_faults = [farend.LaneFault("insert", 0, 75, bits=31, shift=31),
                     farend.LaneFault("slip", 1, 75, bits=1)]
    random_ready(s, 1000 * NS, 208, 0x5EED)
    s.loose = True
    return s


def random_ready(s, start, level, seed, stop=None):
    """Drive rec_ready at random (high with probability level/256 each cycle) from start until stop."""
    s.events.append((start, 8, 0, 0, (seed << 16) | level))
    if stop is not None:
        s.events.append((stop, 3, 0, 0, 1))


def case_fec_errors():
    s = base_scenario("fec_errors", 51, 10)
    s.notes = "uncorrectable forward blocks under long packets, bad packet headers, a lost reverse block of ACKs"
    s.packet_length = mixed_lengths(52, 100000, 10, 29)
    s.may_start = lambda time, n: time < 7500 * NS
    s.bad_header = lambda n, attempt: attempt == 0 and n in (30, 75, 76)
    s.reverse_frame = reverse_fill(53, 0, 10)
    s.forward_errors = {20: burst_errors(32, 64, 54), 35: burst_errors(32, 64, 55),
                        36: burst_errors(32, 64, 56), 52: burst_errors(32, 64, 57),
                        44: [(9, 3), (17, 40)], 70: [(5, 60), (12, 7)]}
    s.reverse_errors = {12: burst_errors(64, 32, 58), 18: [(20, 5)]}
    return s


class Phase:
    """One stretch of far-end behaviour inside a case."""

    def __init__(self, start, stop, lengths, receiver_delay=300 * NS, sender_delay=700 * NS, pace=None,
                 naked=(), retransmit_delay=0, nak_first=False, limit=None, spacing=None):
        self.start = start
        self.stop = stop
        self.lengths = lengths
        self.receiver_delay = receiver_delay
        self.sender_delay = sender_delay
        self.pace = pace
        self.naked = set(naked)
        self.retransmit_delay = retransmit_delay
        self.nak_first = nak_first
        self.limit = limit
        self.spacing = spacing
        self.numbers = []


def install_phases(s, phases):
    """Drive the far end from a list of phases, each with its own packets and delays."""
    phase_of = {}
    place_of = {}

    def phase_at(time):
        current = phases[0]
        for phase in phases:
            if time >= phase.start:
                current = phase
        return current

    def may_start(time, n):
        phase = phase_at(time)
        if time >= phase.stop:
            return False
        count = len(phase.numbers)
        if phase.limit is not None and count >= phase.limit:
            return False
        if phase.pace is not None and time < phase.start + phase.pace * count:
            return False
        if phase.spacing is not None and time < phase.start + phase.spacing * count:
            return False
        phase_of[n] = phase
        place_of[n] = count
        phase.numbers.append(n)
        return True

    def packet_length(n):
        phase = phase_of[n]
        return 0 if place_of[n] in phase.naked and phase.nak_first else phase.lengths(n)

    def naked(n, attempt):
        return attempt == 0 and place_of[n] in phase_of[n].naked

    def verdict_time(built, copy, ready):
        if naked(copy.n, copy.attempt) and phase_of[copy.n].nak_first:
            block = next(b for b in range(built.reverse_blocks) if built.reverse_time(b, 1) >= ready + 300 * NS)
            return built.reverse_time(block, 1) - 20 * NS
        return ready

    s.may_start = may_start
    s.packet_length = packet_length
    s.verdict = lambda n, attempt: "nak" if naked(n, attempt) else "ack"
    s.retransmit_delay = lambda n, attempt: phase_of[n].retransmit_delay if naked(n, attempt) else 0
    s.verdict_time = verdict_time
    s.receiver_delay = lambda time: phase_at(time).receiver_delay
    s.sender_delay = lambda time: phase_at(time).sender_delay
    return phases


def case_verdicts():
    s = base_scenario("verdicts", 61, 20)
    s.notes = ("1: NAK of one copy, ACKs of the rest of the window, the retransmission after them. "
               "2: shortest far-end turnaround (receiver 160 ns after a block, sender at once), races allowed. "
               "3: NAKs first in a reverse block and resent at the shortest turnaround, so retransmissions can reach the tracker first, races allowed. "
               "4: window-limited streaming with a lost block of ACKs and a lost NAK at a full window (overruns). "
               "5: a lone lost ACK after traffic stops, held to the end under TIMEOUT 0x1008 (the timeout release itself is in resets and reset_parity)")
    phases = install_phases(s, [
        Phase(500 * NS, 3800 * NS, mixed_lengths(62, 100000, 0, 3), naked=[10], retransmit_delay=2 * US),
        Phase(4500 * NS, 7500 * NS, mixed_lengths(63, 100000, 0, 2), receiver_delay=160 * NS, sender_delay=0,
              naked=range(5, 1000, 37)),
        Phase(8 * US, 10500 * NS, mixed_lengths(64, 100000, 4, 8), sender_delay=0, pace=25 * NS,
              naked=[20, 45, 46], nak_first=True),
        Phase(11 * US, 14500 * NS, mixed_lengths(65, 100000, 2, 4), naked=[60]),
        Phase(15 * US, 18 * US, mixed_lengths(66, 100000, 0, 5), spacing=1200 * NS, limit=3),
        Phase(18 * US, 20 * US, lambda n: 0, limit=0),
    ])
    s.reverse_frame = reverse_fill(67, 0, 3)
    # TIMEOUT's upper bits must count: 0x1008 (about 0.93 ms) holds the lone number to the end of the run
    write_register(s, 14500 * NS, 0x08, 0x1008)

    def choose_errors(built):
        lost_acks = verdict_block(built, phases[3].numbers[30], 0, line.FRAME_ACK)
        lost_nak = verdict_block(built, phases[3].numbers[60], 0, line.FRAME_NAK)
        lone = verdict_block(built, phases[4].numbers[0], 0, line.FRAME_ACK)
        for number, block in enumerate((lost_acks, lost_nak, lone)):
            s.reverse_errors[block] = burst_errors(64, 32, 68 + number)

    # Phases 2 and 3 run at the shortest turnaround, where the specification lets inferred and the order of a
    # verdict and its reply vary with the tap's latency.
    def allowed(built, difference):
        race = phases[1].numbers + phases[2].numbers
        if difference[0] == "forward":
            return race[0] <= difference[1] <= race[-1]
        return difference[0] == "counter" and difference[1] in ("STALE", "INFERRED")

    s.choose_errors = choose_errors
    s.allowed = allowed
    return s


def case_verdict_order():
    s = base_scenario("verdict_order", 181, 20)
    s.notes = ("one empty packet in each of 260 forward blocks, ACKed in the first reverse word after the edge that "
               "samples the block's last word. 1: 130 corrected blocks with the header in W[29], every ACK in a clean "
               "reverse block, one block end at each 2 ns phase of the reverse block. 2: 130 blocks, clean or "
               "corrected after a clean or a corrected block, headers in W[1], W[15] and W[29], reverse blocks clean "
               "and corrected two by two. 2 to 7 symbol errors in each corrected block, TIMEOUT 0, rec_ready high")
    # Put each reverse word on the pins 0.1 ns after an edge of fck1, the later forward lane, and answer in the first
    # reverse word after the edge that samples the block's last word. The bench drives a word 0.3 ns after its edge.
    s.first_edges = [1000, 1370, 1170]
    s.receiver_delay = s.lane_periods[1] - 200
    probe = farend.Line(s)
    write_register(s, 300 * NS, 0x08, 0)

    # Plan one copy for each forward block
    sweep = 130
    mixed = [(tap.STATUS_CLEAN, 29), (tap.STATUS_CLEAN, 1), (tap.STATUS_CORRECTED, 1),
             (tap.STATUS_CORRECTED, 15), (tap.STATUS_CLEAN, 15), (tap.STATUS_CORRECTED, 29)]
    first = min(b for b in range(probe.forward_blocks) if probe.forward_start(b) >= 1500 * NS)
    plan = []
    for number in range(2 * sweep):
        status, word = (tap.STATUS_CORRECTED, 29) if number < sweep else mixed[(number - sweep) % len(mixed)]
        plan.append((first + number, word, status))
    starts = [probe.forward_time(block, word) for block, word, _ in plan]

    s.may_start = lambda time, n: n < len(plan) and time >= starts[n]
    s.packet_length = lambda n: 0 if n < len(plan) else None
    found = {}

    # Give the reverse blocks of the sweep no errors and the rest a clean and corrected pattern
    def choose_errors(built):
        acks = {frame.n: frame for frame in built.frames if frame.frame_type == line.FRAME_ACK}
        swept = set(acks[n].start[0] for n in range(sweep))
        reverse = sorted(set(acks[n].start[0] for n in range(len(plan))))
        corrected = [block for block in reverse if block not in swept and block % 4 >= 2]
        forward = {block: 2 + number % 6 for number, (block, _, status) in enumerate(plan)
                   if status == tap.STATUS_CORRECTED}
        found["reverse"] = {block: 2 + position % 6 for position, block in enumerate(corrected)}
        found["forward"] = forward
        found["acks"] = acks
        s.forward_errors = symbol_errors(182, forward, 64)
        s.reverse_errors = symbol_errors(183, found["reverse"], 32)

    def verify(built, outcomes):
        check_symbol_errors(built, found["forward"], found["reverse"])

        # Check that every copy leaves as a plain packet record and nothing is stale
        for outcome in outcomes:
            assert outcome.counters.high["STALE"] == 0, "a copy or verdict reads as stale"
            released = {index: (kind, inferred) for _, index, kind, _, inferred in outcome.releases}
            for number in range(len(plan)):
                assert released.get(number) == ("data", False), (number, released.get(number))

        # Report the placements of each combination
        table = {}
        for number, (block, word, status) in enumerate(plan):
            copy = next(c for c in built.copies if c.n == number)
            assert copy.start == (block, word), (number, copy.start, block, word)
            ack = found["acks"][number]
            reverse_block, index = ack.start
            gap = built.reverse_end(reverse_block) - built.forward_end(block)
            key = (number < sweep, status, word, int(reverse_block in found["reverse"]))
            table.setdefault(key, []).append((index, gap))
        swept = set(index for index, _ in table[(True, tap.STATUS_CORRECTED, 29, 0)])
        assert swept == set(range(1, 60)), "the sweep misses verdict words %s" % sorted(set(range(1, 60)) - swept)
        for (part, status, word, reverse), placements in sorted(table.items(), reverse=True):
            indices = [index for index, _ in placements]
            gaps = [gap for _, gap in placements]
            print("case verdict_order: %s forward %s, header W[%d], reverse %s: %d copies, ACK in R[%d] to R[%d] "
                  "(%d words), reverse block ends %.1f to %.1f ns after the forward block"
                  % ("sweep" if part else "mixed", ("clean", "corrected")[status], word,
                     ("clean", "corrected")[reverse], len(placements), min(indices), max(indices),
                     len(set(indices)), min(gaps) / NS, max(gaps) / NS))

    s.choose_errors = choose_errors
    s.verify = verify
    return s


def certainly_dropped(built, stall):
    """Return the reverse frames that find the reverse record buffer full during a record-port stall.

    Nothing leaves the buffer while rec_ready is low, so once the frames that certainly arrived after the
    stall began have filled it (64 descriptors, 255 words, plus a few beats held in the output stage), every
    later frame that certainly arrives before the stall ends is dropped. Keeping these frames out of the
    expected list matters because one-word verdicts repeat their beats every 256 numbers, and an optional
    stretch of more than 256 of them lets the matching land a wrap early."""
    low, high = tap.REVERSE_LATENCY
    margin = 20 * NS
    descriptors = 0
    words = 0
    dropped = set()
    for frame in built.frames:
        end = built.reverse_end(frame.end[0])
        if end + low < stall[0] + margin:
            continue
        if descriptors < 64 + 8 and words + len(frame.words) <= 255 + 16:
            descriptors += 1
            words += len(frame.words)
        elif end + high < stall[1] - margin:
            dropped.add(frame.index)
    return dropped


def case_backpressure():
    s = base_scenario("backpressure", 111, 10)
    s.notes = ("rec_ready low for 2 us under short packets from a fast far end; sequence numbers pass faster than "
               "the release pointer can follow, so the tracker drops and sums gaps")
    s.receiver_delay = 160 * NS
    s.sender_delay = 0
    s.packet_length = mixed_lengths(112, 100000, 0, 1)
    s.may_start = lambda time, n: time < 7500 * NS
    stall = (3 * US, 5 * US)
    s.events.append((stall[0], 3, 0, 0, 0))
    s.events.append((stall[1], 3, 0, 0, 1))
    s.race = True

    def adjust(built, forward, reverse, counters):
        band_low = stall[0] - 300 * NS
        band_high = stall[1] + 800 * NS
        numbers = [c.n for c in built.copies if band_low <= built.forward_end(c.end[0]) <= band_high]
        # the tap may count a gap short by whole wraps of 256, so these numbers may also be absent
        for item in forward:
            if min(numbers) - 64 <= item.number <= max(numbers):
                item.kind = 3
                item.mask &= ~0x1
        frames = [f.index for f in built.frames
                  if stall[0] - 300 * NS <= built.reverse_end(f.end[0]) <= stall[1] + 500 * NS]
        dropped = certainly_dropped(built, stall)
        reverse = [item for item in reverse if item.number not in dropped]
        for item in reverse:
            if min(frames) <= item.number <= max(frames):
                item.kind = 3
        widen(counters, ["STALE", "INFERRED", "REV_FRAMES_DROPPED"])
        widen(counters, ["DROPPED", "MISSING"], low=1)
        return forward, reverse, counters

    s.adjust = adjust
    return s


def reset_pulse(s, domain, start, length):
    s.events.append((start, 1, domain, 0, 0))
    s.events.append((start + length, 2, domain, 0, 0))


def read_check(s, time, address, mask, value):
    s.events.append((time, 5, address, mask, value))


def write_register(s, time, address, value):
    s.events.append((time, 4, address, 0, value))
    if address in s.registers:
        s.registers[address] = value


def case_resets():
    s = base_scenario("resets", 121, 20)
    s.notes = ("cclk leaves reset with the link near sequence 130 and retransmissions in flight; then fck0, fck1, "
               "rck and cclk (with fck0 stopped inside) are each reset alone in mid-traffic, after two TIMEOUT "
               "writes and three LANE_CFG writes; a lone lost ACK then shows that TIMEOUT 8 survived the cclk "
               "reset; a pclk reset returns TIMEOUT to 32; a register access follows each reset at once")
    s.events = [e for e in s.events if e[2] != 0]
    s.events.append((2300 * NS, 2, 0, 0, 0))
    read_check(s, 2300 * NS, 0x04, 0xFFFFFFFF, 0x3)
    s.sequence_base = 80
    lengths = mixed_lengths(122, 100000)
    phases = install_phases(s, [
        Phase(500 * NS, 12500 * NS, lengths, naked=[44, 46, 47, 49]),
        Phase(13 * US, 16 * US, lengths, spacing=1200 * NS, limit=3),
        Phase(18 * US, 18500 * NS, lengths),
    ])
    s.reverse_frame = reverse_fill(123, 0, 20)
    write_register(s, 300 * NS, 0x08, 16)
    write_register(s, 400 * NS, 0x08, 8)
    for time in (500 * NS, 600 * NS, 700 * NS):
        write_register(s, time, 0x0C, 0x42)

    reset_pulse(s, 1, 4000 * NS, 500 * NS)
    read_check(s, 4500 * NS, 0x00, 0xFFFFFFFF, 0x7A900001)
    reset_pulse(s, 2, 5500 * NS, 500 * NS)
    read_check(s, 6000 * NS, 0x0C, 0xFFFFFFFF, 0x42)
    reset_pulse(s, 3, 6500 * NS, 800 * NS)
    read_check(s, 7300 * NS, 0x00, 0xFFFFFFFF, 0x7A900001)
    reset_pulse(s, 0, 10500 * NS, 1 * US)
    read_check(s, 11 * US, 0x10, 0x20, 0x20)
    read_check(s, 11100 * NS, 0x48, 0xFFFFFFFF, 0)
    read_check(s, 11500 * NS, 0x04, 0xFFFFFFFF, 0x3)
    s.events.append((10700 * NS, 6, 1, 0, 0))
    s.events.append((11300 * NS, 7, 1, 0, 0))
    s.lane_faults.append(farend.LaneFault("stop", 0, 0, start=10700 * NS, stop=11300 * NS))
    reset_pulse(s, 4, 17500 * NS, 200 * NS)
    read_check(s, 17700 * NS, 0x08, 0xFFFFFFFF, 32)
    s.registers[0x08] = 32

    def choose_errors(built):
        block = verdict_block(built, phases[1].numbers[0], 0, line.FRAME_ACK)
        s.reverse_errors[block] = burst_errors(64, 32, 124)

    s.choose_errors = choose_errors
    s.loose = True
    return s


def marker_after(probe, lane, time):
    """Return the time of the first marker of a lane at or after a time."""
    block = 0
    while probe.marker_time(lane, block) < time:
        block += 1
    return probe.marker_time(lane, block)


def lone_lost_ack(s, phase, seed):
    """Lose the ACK of a phase's first packet on the reverse line at the tap; return a getter of its copy end."""
    found = {}

    def choose(built):
        number = phase.numbers[0]
        s.reverse_errors[verdict_block(built, number, 0, line.FRAME_ACK)] = burst_errors(64, 32, seed)
        copy = next(c for c in built.copies if c.n == number and c.attempt == 0)
        found["end"] = built.forward_end(copy.end[0])

    return choose, found


def case_reset_parity():
    s = base_scenario("reset_parity", 131, 24)
    s.notes = ("each domain reset alone after the other parity of configuration writes than in resets: cclk after "
               "one TIMEOUT write (a lone lost ACK then leaves at the new timeout), pclk after one TIMEOUT and one "
               "LANE_CFG write (the core then uses the reset value, and a later write still arrives), fck0, fck1 "
               "and rck after two LANE_CFG writes (STATUS shows lock at the new marker count), then rck stopped "
               "through a pclk reset and LANE_CFG written after it restarts (the lane relocks at the new count)")
    probe = farend.Line(s)
    lengths = mixed_lengths(132, 100000)
    phases = install_phases(s, [
        Phase(500 * NS, 2800 * NS, lengths),
        Phase(4000 * NS, 7000 * NS, lengths, spacing=1200 * NS, limit=3),
        Phase(7000 * NS, 8600 * NS, lengths),
        Phase(9000 * NS, 12000 * NS, lengths, spacing=1200 * NS, limit=3),
        Phase(12000 * NS, 17000 * NS, lengths),
        Phase(17000 * NS, 24000 * NS, lengths, limit=0),
    ])
    s.reverse_frame = reverse_fill(133, 0, 20)
    s.counter_reads = []

    # cclk after an odd count: one TIMEOUT write, then the lone lost ACK leaves at 12 x 256 cycles
    write_register(s, 300 * NS, 0x08, 12)
    reset_pulse(s, 0, 2000 * NS, 500 * NS)
    read_check(s, 2500 * NS, 0x08, 0xFFFFFFFF, 12)
    s.counter_reads.append((2500 * NS, 0x4C))

    # pclk after an odd count of both links
    write_register(s, 7200 * NS, 0x08, 4)
    write_register(s, 7200 * NS, 0x0C, 0x45)
    reset_pulse(s, 4, 8000 * NS, 200 * NS)
    read_check(s, 8200 * NS, 0x08, 0xFFFFFFFF, 32)
    read_check(s, 8200 * NS, 0x0C, 0xFFFFFFFF, 0x42)

    # lanes after an even count: lock takes six markers afterwards; each release just after a marker
    write_register(s, 12000 * NS, 0x0C, 0x43)
    write_register(s, 12100 * NS, 0x0C, 0x46)
    for domain, lane, start, early, late in ((1, 0, 12500 * NS, 250 * NS, 700 * NS),
                                             (2, 1, 13800 * NS, 250 * NS, 700 * NS),
                                             (3, 2, 15000 * NS, 900 * NS, 1900 * NS)):
        release = marker_after(probe, lane, start + 300 * NS) + 10 * NS
        s.events.append((start, 1, domain, 0, 0))
        s.events.append((release, 2, domain, 0, 0))
        read_check(s, release, 0x0C, 0xFFFFFFFF, 0x46)
        read_check(s, release + early, 0x10, 1 << lane, 0)
        read_check(s, release + late, 0x10, 1 << lane, 1 << lane)

    # rck stopped through a pclk reset; LANE_CFG written once the clock is back
    stop, restart = 18000 * NS, 18600 * NS
    s.events.append((stop, 6, 3, 0, 0))
    reset_pulse(s, 4, 18100 * NS, 200 * NS)
    read_check(s, 18300 * NS, 0x08, 0xFFFFFFFF, 32)
    read_check(s, 18500 * NS, 0x10, 0x1E0, 0x100)
    s.events.append((restart, 7, 3, 0, 0))
    s.lane_faults.append(farend.LaneFault("stop", 2, 0, start=stop, stop=restart))
    write_register(s, 18650 * NS, 0x0C, 0x48)
    read_check(s, 19000 * NS, 0x10, 0x100, 0)
    read_check(s, restart + 2000 * NS, 0x10, 0x4, 0)
    read_check(s, restart + 3400 * NS, 0x10, 0x4, 0x4)

    # lone lost ACKs of the cclk and pclk parts
    first_lone, first_found = lone_lost_ack(s, phases[1], 134)
    second_lone, second_found = lone_lost_ack(s, phases[3], 135)

    def choose_errors(built):
        first_lone(built)
        second_lone(built)
        end = first_found["end"]
        s.counter_reads.extend([(end + 2200 * NS, 0x4C), (end + 3500 * NS, 0x4C)])
        end = second_found["end"]
        s.counter_reads.extend([(end + 1500 * NS, 0x4C), (end + 2600 * NS, 0x4C)])
        write_register(s, end + 2000 * NS, 0x08, 6)
        s.registers[0x08] = 32

    s.choose_errors = choose_errors
    s.registers[0x0C] = 0x48

    def verify(built, outcomes):
        # the STATUS reads of lock need the marker counts to differ by a wide margin
        for lane, release, early, late in lock_reads:
            period = probe.marker_time(lane, 1) - probe.marker_time(lane, 0)
            first = marker_after(probe, lane, release + 5 * NS)
            old_lock = first + period
            new_lock = first + 5 * period
            assert old_lock + 40 * NS < release + early < new_lock - 40 * NS, (lane, release)
            assert new_lock + 40 * NS < release + late, (lane, release)

    lock_reads = []
    for when, kind, argument, _, _ in s.events:
        if kind == 2 and argument in (1, 2, 3) and when > 1000 * NS:
            lane = argument - 1
            lock_reads.append((lane, when, 250 * NS if lane < 2 else 900 * NS, 700 * NS if lane < 2 else 1900 * NS))
    s.verify = verify
    s.loose = True
    return s


def case_outage():
    s = base_scenario("outage", 141, 15)
    s.notes = ("1: window-limited streaming, a forward block lost at the tap cuts a packet and loses copies while "
               "the far end NAKs the next one. 2: a 29-word packet whose ACK is lost, 63 short packets, then the "
               "overrun copy 64 ahead and its ACK soon after. 3: every lane clock stopped at the tap for 1.5 us "
               "while the far end moves 180 numbers on, so four stale copies reload the pointer. 4: a window of "
               "64 copies of 29 words delivered at once by the last ACK, then 29 empty packets at once (the stated "
               "capacity limit: each is a record, missing, or left unreleased when its ACK is an overrun too)")
    s.end_time = 24 * US
    s.duration = 24 * US
    fast = dict(receiver_delay=160 * NS, sender_delay=0)
    phases = install_phases(s, [
        Phase(500 * NS, 3500 * NS, mixed_lengths(142, 100000, 0, 3), naked=[120]),
        Phase(4000 * NS, 4400 * NS, lambda n: 29, limit=1),
        Phase(4400 * NS, 4900 * NS, mixed_lengths(143, 100000, 0, 1), limit=63),
        Phase(4900 * NS, 7000 * NS, mixed_lengths(144, 100000, 0, 3), pace=150 * NS, limit=8),
        Phase(7500 * NS, 9000 * NS, lambda n: 0, limit=180, **fast),
        Phase(11000 * NS, 12500 * NS, mixed_lengths(145, 100000, 0, 5), pace=300 * NS),
        Phase(13000 * NS, 18000 * NS, lambda n: 29, limit=64, naked=[0], retransmit_delay=4500 * NS),
        Phase(18000 * NS, 21000 * NS, lambda n: 0, limit=29, **fast),
    ])
    s.reverse_frame = reverse_fill(146, 0, 3)

    # stop every lane clock at the tap only; the far end sees the whole burst of phase 5
    stop, restart = 7500 * NS, 9000 * NS
    for lane in range(3):
        s.events.append((stop, 6, lane + 1, 0, 0))
        s.events.append((restart, 7, lane + 1, 0, 0))
        s.lane_faults.append(farend.LaneFault("stop", lane, 0, start=stop, stop=restart))

    def choose_errors(built):
        # lose the forward block that carries the copies just before the NAKed one
        naked = phases[0].numbers[120]
        before = next(c for c in built.copies if c.n == naked - 3 and c.attempt == 0)
        s.forward_errors[before.end[0]] = burst_errors(32, 64, 147)
        # lose the lone ACK of the long packet
        s.reverse_errors[verdict_block(built, phases[1].numbers[0], 0, line.FRAME_ACK)] = burst_errors(64, 32, 148)

    s.choose_errors = choose_errors

    def verify(built, outcomes):
        burst = phases[4].numbers
        last = max(built.forward_end(c.end[0]) for c in built.copies if c.n in burst)
        assert len(burst) == 180 and last < restart - 100 * NS, (len(burst), last)
        # every variant must reload the pointer and end with it set
        for outcome in outcomes:
            assert outcome.rp_set
        print("case outage: burst %d..%d ends %.2f us, before the restart at %.2f us" % (
            burst[0], burst[-1], last / 1e6, restart / 1e6))

    def adjust(built, forward, reverse, counters):
        # Overrun copies beyond the free slots and the pending queue may be dropped. Their ACKs can be overruns
        # that find the pending queue busy as well, and such a number then waits for later traffic to force it,
        # so it may be a record, missing, or not released at all.
        limited = set(phases[7].numbers)
        for item in forward:
            if item.number in limited:
                item.kind = 3
                item.mask &= ~0x1
        for name, extra in (("DROPPED", 2 * len(limited)), ("MISSING", len(limited))):
            low, high = counters[name]
            counters[name] = (low, high + extra)

        # one reverse record goes between two forward records of the drain, so frames that do not fit are dropped
        last_ack = next(f for f in built.frames if f.n == phases[6].numbers[0] and f.attempt == 1
                        and f.frame_type == line.FRAME_ACK)
        drain_start = built.reverse_end(last_ack.end[0]) - 200 * NS
        drain_stop = drain_start + 3500 * NS
        for item in reverse:
            if drain_start <= built.reverse_end(built.frames[item.number].end[0]) <= drain_stop:
                item.kind = 3
        widen(counters, ["REV_FRAMES_DROPPED"])
        return forward, reverse, counters

    s.adjust = adjust
    s.verify = verify
    s.loose = True
    return s


def case_regs():
    s = base_scenario("regs", 171, 10)
    s.notes = ("counters cleared while they count (one CLEAR, then two back to back), TIMEOUT written three times "
               "back to back, STATUS read while fck1 is in reset, reverse records switched off for 1.5 us, "
               "SCRATCH written and read back to back, LANE_CFG written while fck0 is stopped (STATUS shows the "
               "lock lost at the first missed marker after the clock returns)")
    s.packet_length = mixed_lengths(172, 100000)
    s.may_start = lambda time, n: time < 8 * US
    s.reverse_frame = reverse_fill(173, 0, 20)
    write_register(s, 3000 * NS, 0x18, 0x0001)
    write_register(s, 4000 * NS, 0x18, 0x0010)
    write_register(s, 4000 * NS + 1, 0x18, 0x0020)
    for step, value in enumerate((8, 12, 20)):
        write_register(s, 5000 * NS + step, 0x08, value)
    read_check(s, 5000 * NS + 3, 0x08, 0xFFFFFFFF, 20)
    reset_pulse(s, 2, 6000 * NS, 300 * NS)
    read_check(s, 6100 * NS, 0x10, 0x80, 0x80)
    write_register(s, 7000 * NS, 0x04, 0x1)
    write_register(s, 8500 * NS, 0x04, 0x3)
    write_register(s, 8500 * NS, 0x14, 0xC0FFEE11)
    read_check(s, 8500 * NS + 1, 0x14, 0xFFFFFFFF, 0xC0FFEE11)
    s.registers[0x14] = 0xC0FFEE11
    off = (7000 * NS, 8500 * NS)

    # Stop fck0 24 words into a block and write LANE_CFG while it stands
    # The lane must take the value within 10 of its cycles once the clock returns, so the marker that it expects
    # about 12 cycles after the return already loses the lock at one miss, where the old value would keep it.
    probe = farend.Line(s)
    period = s.lane_periods[0]
    marker = probe.marker_time(0, 30)
    stop = marker + 25 * period - period // 2
    restart = stop + 200 * period
    s.events.append((stop, 6, 1, 0, 0))
    s.events.append((restart, 7, 1, 0, 0))
    s.lane_faults.append(farend.LaneFault("stop", 0, 0, start=stop, stop=restart))
    write_register(s, stop + 100 * NS, 0x0C, 0x12)
    read_check(s, stop + 200 * NS, 0x10, 0x41, 0x01)
    read_check(s, restart + 70 * NS, 0x10, 0x1, 0x0)
    write_register(s, restart + 600 * NS, 0x0C, 0x42)
    read_check(s, restart + 700 * NS, 0x10, 0x1, 0x1)

    def adjust(built, forward, reverse, counters):
        kept = []
        for item in reverse:
            frame = built.frames[item.number]
            end = built.reverse_end(frame.end[0])
            if off[0] + 200 * NS <= end <= off[1] - 400 * NS:
                continue
            if off[0] - 300 * NS <= end <= off[1] + 300 * NS:
                item.kind = 3
            kept.append(item)
        return forward, kept, counters

    s.adjust = adjust
    s.loose = True
    return s


def case_alignment():
    s = base_scenario("alignment", 161, 13)
    s.notes = ("fwd1 slips one bit and relocks, the reverse lane carries five blocks of garbage and relocks, "
               "fwd0 carries two blocks of garbage without losing lock")
    s.packet_length = mixed_lengths(162, 100000)
    s.may_start = lambda time, n: time < 10500 * NS
    s.reverse_frame = reverse_fill(163, 0, 20)
    s.lane_faults = [farend.LaneFault("slip", 1, 40), farend.LaneFault("garbage", 2, 16, blocks=5),
                     farend.LaneFault("garbage", 0, 120, blocks=2)]
    # random rec_ready only away from the overrun copies that follow the lost ACKs (6.3 to 8.4 us)
    random_ready(s, 1000 * NS, 208, 0xA11E, stop=5000 * NS)
    random_ready(s, 9500 * NS, 208, 0xA11F)
    s.loose = True
    return s


CASES = [case_workload, case_capacity, case_capacity_corrected, case_skew, case_fec_errors, case_verdicts,
         case_backpressure, case_resets, case_regs, case_alignment, case_reset_parity, case_outage, case_verdict_order,
         case_rev_capacity]


# file output
def write_hex(path, name, width, values, notes=None):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write("// generated by %s (case %s)\n" % (COMMAND, name))
        if notes:
            handle.write("// %s\n" % notes)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def item_word(item, first_beat):
    return (item.kind << 60) | (item.mask << 40) | (item.sequence << 32) \
        | (len(item.beats) << 24) | first_beat


def write_case(s, built, lanes, forward, reverse, counters, rp_set):
    folder = os.path.join(OUTPUT, s.name)
    os.makedirs(folder, exist_ok=True)

    # expected records
    for direction, items in (("fwd", forward), ("rev", reverse)):
        item_words = []
        beat_words = []
        for item in items:
            item_words.append(item_word(item, len(beat_words)))
            for tag, data in item.beats:
                beat_words.append((tag << 64) | data)
        write_hex(os.path.join(folder, direction + "_items.hex"), s.name, 64, item_words)
        write_hex(os.path.join(folder, direction + "_beats.hex"), s.name, 80, beat_words)
        if direction == "fwd":
            forward_counts = (len(item_words), len(beat_words))
        else:
            reverse_counts = (len(item_words), len(beat_words))

    # lanes
    for name, words in zip(("fwd0", "fwd1", "rev"), lanes):
        write_hex(os.path.join(folder, name + ".hex"), s.name, 32, words)

    # register checks at the end
    checks = [(0x00, 0xFFFFFFFF, 0x7A900001, 0x7A900001)]
    for address in sorted(s.registers):
        checks.append((address, 0xFFFFFFFF, s.registers[address], s.registers[address]))
    status = 0x0F | (0x10 if rp_set else 0)
    status_mask = 0x1EF if rp_set is None else 0x1FF
    checks.append((0x10, status_mask, status & status_mask, status & status_mask))
    for address, name in tap.COUNTERS:
        low, high = counters[name]
        checks.append((address, 0xFFFFFFFF, low, high))
    write_hex(os.path.join(folder, "regs.hex"), s.name, 128,
              [(a << 120) | (m << 64) | (low << 32) | high for a, m, low, high in checks])

    # events and parameters
    events = sorted(s.events)
    write_hex(os.path.join(folder, "events.hex"), s.name, 128,
              [(t << 80) | (k << 72) | (a << 64) | (m << 32) | d for t, k, a, m, d in events])
    params = [1, s.cclk_period, s.lane_periods[0], s.lane_periods[1], s.lane_periods[2], s.pclk_period,
              s.cclk_first_edge, s.first_edges[0], s.first_edges[1], s.first_edges[2], s.pclk_first_edge,
              len(lanes[0]), len(lanes[1]), len(lanes[2]),
              forward_counts[0], forward_counts[1], reverse_counts[0], reverse_counts[1],
              len(checks), len(events), s.end_time, s.rs_symbols, 0]
    write_hex(os.path.join(folder, "params.hex"), s.name, 64, params, s.notes)
    return forward_counts, reverse_counts


def generate(builder):
    started = clock.time()
    s = builder()
    print("case %s: building the line" % s.name, flush=True)
    built = farend.Line(s)
    built.build()
    lanes = built.lane_words()

    print("case %s: decoding %d forward and %d reverse blocks" % (
        s.name, built.forward_blocks, built.reverse_blocks), flush=True)
    forward_results = tap.decode_direction(built.forward_line, 8, built.forward_clean)
    reverse_results = tap.decode_direction(built.reverse_line, 4, built.reverse_clean)

    warnings = []
    edges = tap.edge_blocks(built)
    outcomes = [tap.predict(built, variant, forward_results, reverse_results, warnings, edges)
                for variant in tap.VARIANTS]
    forward, reverse, counters, differences = tap.merge(outcomes)
    if hasattr(s, "adjust"):
        forward, reverse, counters = s.adjust(built, forward, reverse, counters)
    for text in sorted(set(warnings)):
        print("case %s: note: %s" % (s.name, text))
    allowed = [d for d in differences if s.loose or s.race or s.allowed(built, d)]
    refused = [d for d in differences if d not in allowed]
    if refused:
        for _, _, text in refused[:20]:
            print("case %s: %s" % (s.name, text))
        raise SystemExit("case %s: outcome depends on the tap's latency" % s.name)
    for _, _, text in allowed[:6]:
        print("case %s: allowed: %s" % (s.name, text))
    if len(allowed) > 6:
        print("case %s: allowed: %d more differences" % (s.name, len(allowed) - 6))
    for when, address in getattr(s, "counter_reads", ()):
        values = set().union(*(o.snapshots[(when, address)] for o in outcomes))
        if len(values) != 1 or len(set(values.pop())) != 1:
            raise SystemExit("case %s: counter %02x read at %d ns is not certain: %s"
                             % (s.name, address, when // NS, sorted(set().union(
                                 *(o.snapshots[(when, address)] for o in outcomes)))))
        value = next(iter(outcomes[0].snapshots[(when, address)]))[0]
        print("case %s: counter %02x read at %d ns: %d" % (s.name, address, when // NS, value))
        read_check(s, when, address, 0xFFFFFFFF, value)
    if hasattr(s, "verify"):
        s.verify(built, outcomes)
    rp_states = set(o.rp_set for o in outcomes)
    rp_set = rp_states.pop() if len(rp_states) == 1 else None

    forward_counts, reverse_counts = write_case(s, built, lanes, forward, reverse, counters, rp_set)
    kinds = [sum(1 for i in forward if i.kind == k) for k in range(4)]
    print("case %s: %d packets sent, forward items %s (kinds 0..3), %d beats; reverse %d frames, %d beats; %.1f s"
          % (s.name, len(built.copies), kinds, forward_counts[1], reverse_counts[0], reverse_counts[1],
             clock.time() - started), flush=True)
    for name, (low, high) in counters.items():
        if high:
            print("case %s:   %-22s %d..%d" % (s.name, name, low, high))


def main(names):
    selected = [b for b in CASES if not names or b.__name__[5:] in names]
    for builder in selected:
        generate(builder)
    total = 0
    for root, _, files in os.walk(OUTPUT):
        total += sum(os.path.getsize(os.path.join(root, f)) for f in files)
    print("wrote %d cases to %s, %.1f MB in total" % (len(selected), OUTPUT, total / 1e6))


if __name__ == "__main__":
    main(sys.argv[1:])
