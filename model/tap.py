"""Prediction of what the tap records"""

import random

from . import line

NS = 1000

EMPTY = "empty"
HELD = "held"
NAKED = "naked"
DELIVERED = "delivered"
ACKED_MISSING = "acked_missing"

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_MISSING = 3

COUNTERS = [
    (0x20, "FWD_BLOCKS"), (0x24, "FWD_CORRECTED"), (0x28, "FWD_UNCORRECTABLE"),
    (0x2C, "FWD_SYMBOLS_CORRECTED"), (0x30, "REV_BLOCKS"), (0x34, "REV_CORRECTED"),
    (0x38, "REV_UNCORRECTABLE"), (0x3C, "HEADER_ERRORS"), (0x40, "STALE"), (0x44, "DROPPED"),
    (0x48, "MISSING"), (0x4C, "INFERRED"), (0x50, "RETRANSMISSIONS"), (0x54, "BLOCK_DROPS"),
    (0x58, "REV_FRAMES_DROPPED"), (0x5C, "LOCK_LOSSES"),
]

DOMAINS = {"cclk": 0, "fck0": 1, "fck1": 2, "rck": 3, "pclk": 4}


FORWARD_LATENCY = (20 * NS, 160 * NS)
REVERSE_LATENCY = (10 * NS, 200 * NS)


class Variant:
    """One assumption about the tap's latencies and where its gaps begin and end."""

    def __init__(self, forward, reverse, edge, timeout_shift, jitter=None, reverse_edge=None):
        self.forward_latency = FORWARD_LATENCY[0] + forward * (FORWARD_LATENCY[1] - FORWARD_LATENCY[0]) // 2
        self.reverse_latency = REVERSE_LATENCY[0] + reverse * (REVERSE_LATENCY[1] - REVERSE_LATENCY[0]) // 2
        self.edge = edge
        self.reverse_edge = reverse_edge or edge
        self.timeout_shift = timeout_shift
        self.jitter = jitter

    def latency_function(self, direction):
        """Return block -> latency; with jitter each block draws its own value."""
        nominal = self.forward_latency if direction == 0 else self.reverse_latency
        if self.jitter is None:
            return lambda block: nominal
        low, high = FORWARD_LATENCY if direction == 0 else REVERSE_LATENCY
        rng = random.Random(self.jitter * 2 + direction)
        values = {}
        return lambda block: values.setdefault(block, rng.randint(low, high))

    def early(self, lanes):
        """Return whether this variant puts outage edges early for the direction of these lanes."""
        return (self.reverse_edge if 2 in lanes else self.edge) == "early"

    def __repr__(self):
        edge = self.edge if self.reverse_edge == self.edge else "%s/%s" % (self.edge, self.reverse_edge)
        return "Variant(f=%d ns, r=%d ns, %s, timeout %+d%s)" % (
            self.forward_latency // NS, self.reverse_latency // NS, edge, self.timeout_shift,
            ", jitter %d" % self.jitter if self.jitter is not None else "")


VARIANTS = [
    Variant(1, 1, "early", 0),
    Variant(0, 2, "early", -1),
    Variant(2, 0, "late", 1),
    Variant(0, 0, "late", -1),
    Variant(2, 2, "early", 1),
    Variant(1, 1, "late", 0),
    Variant(1, 1, "early", 0, jitter=1),
    Variant(1, 1, "late", 0, jitter=2),
    # the two directions resume independently after an outage
    Variant(1, 1, "early", 0, reverse_edge="late"),
    Variant(1, 1, "late", 0, reverse_edge="early"),
]


def reset_intervals(scenario):
    """Return {domain: [(assert, release), ...]} with every reset asserted at time 0."""
    intervals = {domain: [[0, None]] for domain in range(5)}
    for time, kind, argument, _, _ in scenario.events:
        if kind == 1:
            intervals[argument].append([time, None])
        elif kind == 2:
            intervals[argument][-1][1] = time
    return intervals


class Counters:
    def __init__(self):
        self.low = {name: 0 for _, name in COUNTERS}
        self.high = {name: 0 for _, name in COUNTERS}

    def add(self, name, amount=1, certain=True):
        if certain:
            self.low[name] += amount
        self.high[name] += amount


class Prediction:
    """Run the tap model for one variant."""

    def __init__(self, built, variant, warnings):
        self.built = built
        self.scenario = built.scenario
        self.variant = variant
        self.warnings = warnings
        self.events = []
        self.resets = reset_intervals(self.scenario)
        self.copies_by_start = {copy.start: copy for copy in built.copies}
        self.frames_by_start = {frame.start: frame for frame in built.frames}

    def register_changes(self, address, reset_value):
        """Return [(time, value)] of a configuration register, a pclk reset returning it to its reset value."""
        changes = [(0, reset_value)]
        for when, kind, argument, _, data in sorted(self.scenario.events):
            if kind == 4 and argument == address:
                changes.append((when, data))
            elif kind == 1 and argument == 4:
                changes.append((when, reset_value))
        return changes

    def timeout_at(self, time):
        """Return the TIMEOUT value in force in the core at a time."""
        value = 32
        for when, data in self.register_changes(0x08, 32):
            if when > time:
                break
            value = data
        return value

    def lock_markers(self, time):
        """Return the markers a lane needs to lock when it starts hunting at a time (LANE_CFG[3:0])."""
        value = 0x42
        for when, data in self.register_changes(0x0C, 0x42):
            if when > time:
                break
            value = data
        return max(value & 0xF, 2)

    # block schedule
    def _lane_marker_time(self, lane, block):
        return self.built.marker_time(lane, block)

    def _first_marker_after(self, lane, time, blocks):
        for block in range(blocks):
            if self._lane_marker_time(lane, block) >= time:
                return block
        return blocks

    def _relock(self, lanes, time, blocks):
        early = self.variant.early(lanes)
        first = max(self._first_marker_after(lane, time, blocks) for lane in lanes)
        markers = self.lock_markers(time)
        return first + (markers - 1 if early else markers)

    def _core_resume(self, lanes, release, blocks):
        """Return the first block written after cclk leaves reset with the lanes locked.

        The buffer handshake takes a few lane and core cycles, so the marker right after the release may or
        may not be caught."""
        if self.variant.early(lanes):
            return max(self._first_marker_after(lane, release, blocks) for lane in lanes)
        return max(self._first_marker_after(lane, release + 60 * NS, blocks) for lane in lanes) + 1

    def schedule(self):
        """Return the lost intervals of blocks for each direction, as (first lost, first decoded)."""
        s = self.scenario
        built = self.built
        forward = []
        reverse = []
        nf = built.forward_blocks
        nr = built.reverse_blocks
        cclk = self.resets[0]

        # start-up and resets of each domain
        for domain, lanes, lost, blocks, end_of in (
                (1, [0, 1], forward, nf, built.forward_end),
                (2, [0, 1], forward, nf, built.forward_end),
                (3, [2], reverse, nr, built.reverse_end)):
            for assert_time, release in self.resets[domain]:
                if assert_time == 0:
                    ready = max(release, cclk[0][1]) + 30 * NS
                    # lanes that locked while cclk was still in reset write from the first marker after it
                    locked = self._relock(lanes, release + 30 * NS, blocks) + 1
                    if locked < blocks and self._lane_marker_time(lanes[0], locked) < cclk[0][1]:
                        lost.append((0, self._core_resume(lanes, cclk[0][1], blocks)))
                    else:
                        lost.append((0, self._relock(lanes, ready, blocks)))
                    continue
                early = self.variant.early(lanes)
                margin = 0 if early else 150 * NS
                first_lost = next(b for b in range(blocks) if end_of(b) >= assert_time - margin)
                # the receiver can catch the first marker right after its reset ends
                lost.append((first_lost, self._relock(lanes, release + (0 if early else 30 * NS), blocks)))
                self.events.append((assert_time, "lock_loss_maybe", None))
        for assert_time, release in cclk[1:]:
            for lanes, lost, blocks, end_of, latency in (
                    ([0, 1], forward, nf, built.forward_end, self.variant.forward_latency),
                    ([2], reverse, nr, built.reverse_end, self.variant.reverse_latency)):
                margin = 0 if self.variant.early(lanes) else 100 * NS
                first_lost = next(b for b in range(blocks) if end_of(b) + latency >= assert_time - margin)
                lost.append((first_lost, self._core_resume(lanes, release, blocks)))

        # lane faults
        for fault in s.lane_faults:
            lost = forward if fault.lane < 2 else reverse
            early = self.variant.early([fault.lane])
            start = fault.block if early else fault.block - 1
            if fault.kind == "stop":
                blocks = nf if fault.lane < 2 else nr
                end_of = built.forward_end if fault.lane < 2 else built.reverse_end
                margin = 0 if early else 150 * NS
                start = next(b for b in range(blocks) if end_of(b) >= fault.start - margin)
                # the restarted lane may miss four markers, then hunts and locks again
                markers = self.lock_markers(fault.stop + 3 * (built.marker_time(fault.lane, 1)
                                                              - built.marker_time(fault.lane, 0)))
                resume = self._first_marker_after(fault.lane, fault.stop, blocks) + (1 if early else 5 + markers)
                lost.append((start, resume))
                self.events.append((fault.stop + 300 * NS, "lock_loss_maybe", fault))
                self.events.append((fault.stop, "garbage_blocks", ("FWD_" if fault.lane < 2 else "REV_", 4)))
                continue
            if fault.kind in ("slip", "insert"):
                resume = fault.block + (4 if early else 6)
            elif fault.blocks >= 4:
                resume = fault.block + fault.blocks + (0 if early else 2)
            else:
                resume = fault.block + fault.blocks + (0 if early else 1)
            lost.append((start, resume))
            # a locked lane fills missed markers in, so up to three garbage blocks may still be decoded
            self.events.append((built.forward_end(fault.block) if fault.lane < 2
                                else built.reverse_end(fault.block), "garbage_blocks",
                                ("FWD_" if fault.lane < 2 else "REV_", resume - start + 1)))
            if fault.kind in ("slip", "insert") or fault.blocks >= 4:
                self.events.append((built.forward_end(fault.block + 3) if fault.lane < 2
                                    else built.reverse_end(fault.block + 3), "lock_loss", fault))
        return forward, reverse

    @staticmethod
    def decoded_flags(lost, blocks):
        decoded = [True] * blocks
        for first, resume in lost:
            for block in range(max(first, 0), min(resume, blocks)):
                decoded[block] = False
        return decoded


def decode_direction(line_words, word_bytes, clean_words):
    """Descramble the received line continuously and decode every block."""
    descrambler = line.Scrambler(0)
    results = []
    first = True
    for block, words in enumerate(line_words):
        data = []
        for word in words:
            chunks = [descrambler.descramble(c) for c in line.split_chunks(word, word_bytes)]
            data.append(line.join_chunks(chunks))
        if first:
            # the model's own descrambler starts cold; use the clean block here
            data = list(clean_words[block])
            first = False
        status, symbols, fixed = line.decode_block(data, word_bytes)
        if status != STATUS_UNCORRECTABLE and (
                fixed[1:] != clean_words[block][1:] or fixed[0] >> 8 != clean_words[block][0] >> 8):
            raise AssertionError("block %d miscorrected by the reference decoder" % block)
        results.append((status, symbols, fixed))
    return results


class Parsed:
    def __init__(self):
        self.items = []
        self.header_errors = []
        self.cuts = []


def edge_blocks(built):
    """Return the forward and reverse blocks that the tap may decode first after a gap.

    Each variant puts the end of an outage at its own block, and the tap may resume at any block in between,
    where the descrambler starts cold and the block can come out clean or corrected."""
    schedules = [Prediction(built, variant, []).schedule() for variant in VARIANTS]
    edges = (set(), set())
    for direction in range(2):
        for position in range(len(schedules[0][direction])):
            resumes = [schedule[direction][position][1] for schedule in schedules]
            edges[direction].update(range(min(resumes), max(resumes) + 1))
    return edges


def parse_direction(decoded, results, end_of, latency_of, payload_words, header_good, known, reverse,
                    core_resets=(), edges=frozenset()):
    """Parse packets or frames from the decoded blocks; return what reaches the back end."""
    parsed = Parsed()
    arrival = {}
    last = 0
    for block, ok in enumerate(decoded):
        if ok:
            last = max(last, end_of(block) + latency_of(block))
            arrival[block] = last
    mode = "resync"
    current = None
    previous = None
    for block, ok in enumerate(decoded):
        if not ok:
            continue
        status, _, words = results[block]
        after_gap = previous is None or previous != block - 1
        previous_arrival = arrival.get(previous)
        previous = block
        if after_gap or status == STATUS_UNCORRECTABLE:
            # a cclk reset in the gap clears the parser without counting a cut
            reset = previous_arrival is not None and any(
                previous_arrival <= time < arrival[block] for time in core_resets)
            if current is not None and not reset:
                parsed.cuts.append((arrival[block], current))
            current = None
            mode = "resync"
            if status == STATUS_UNCORRECTABLE:
                continue
        start = 1
        if mode == "resync":
            offset = (words[0] >> 8) & 0xFF
            if offset == 0:
                continue
            start = offset
            mode = "header"
        for index in range(start, payload_words + 1):
            word = words[index]
            if mode == "header":
                if word == 0:
                    continue
                if not header_good(word):
                    parsed.header_errors.append(arrival[block])
                    mode = "resync"
                    break
                length = (word >> 12) & 0x3F if reverse else (word >> 18) & 0x1F
                origin = known.get((block, index))
                if origin is None:
                    raise AssertionError("parsed a header the far end never sent at %s" % ((block, index),))
                current = {"origin": origin, "words": [word], "length": length,
                           "blocks": [block], "uncertain": after_gap or block in edges}
                mode = "payload"
            else:
                current["words"].append(word)
                if current["blocks"][-1] != block:
                    current["blocks"].append(block)
                    current["uncertain"] |= after_gap or block in edges
            if mode == "payload" and len(current["words"]) == current["length"] + 1:
                current["status"] = max(results[b][0] for b in current["blocks"])
                current["time"] = arrival[block]
                if current["words"] != current["origin"].words:
                    raise AssertionError("parsed words differ from the far end's")
                parsed.items.append(current)
                current = None
                mode = "header"
    return parsed


# backlog of a record-port stall that the release engine may still be draining
DRAIN_NS = 1000 * NS


class Tracker:
    """Retransmission tracker and release engine, one event at a time."""

    def __init__(self, prediction, counters):
        self.prediction = prediction
        self.counters = counters
        self.scenario = prediction.scenario
        self.base = self.scenario.sequence_base
        self.releases = []
        # numbers whose copy may find the pending register busy (tracker rule: dropped and counted)
        self.risk = set()
        built = prediction.built
        block_cycles = 33 * self.scenario.lane_periods[0] // self.scenario.cclk_period
        self.block_step = max(block_cycles - 32, 1)
        longest_frame = max((len(frame.words) for frame in built.frames), default=1)
        self.drain_margin = 30 + longest_frame + 16
        self.longest_frame = longest_frame
        # a TIMEOUT write reaches the core a little after the register access
        self.timeout_changes = [(when + (100 * NS if when else 0), value)
                                for when, value in prediction.register_changes(0x08, 32)]
        self.clear(0)

    def clear(self, time):
        self.rp = None
        self.table = {}
        self.stale_run = 0
        self.rp_since = time
        self.activity = {}
        self.busy_until = None
        self.busy_numbers = set()
        self.flush_until = None
        self.gap_from = None

    def port_stalled(self, time):
        """True from a fall of rec_ready until DRAIN_NS after it rises again.

        A stretch of random rec_ready counts as a stall throughout, since it may hold the port low for any
        number of cycles."""
        low = None
        for when, kind, _, _, value in sorted(self.scenario.events):
            if kind == 8 and value & 0xFF < 256 and low is None:
                low = when
            elif kind != 3:
                continue
            elif value & 1 == 0 and low is None:
                low = when
            elif value & 1 and low is not None:
                if low <= time <= when + DRAIN_NS:
                    return True
                low = None
        return low is not None and time >= low

    def warn(self, text):
        self.prediction.warnings.append("%s: %s" % (self.prediction.variant, text))

    def distance(self, sequence):
        return (sequence - (self.base + self.rp)) & 0xFF

    def entry(self, index):
        return self.table.setdefault(index, {"state": EMPTY, "attempt": 0, "copy": None})

    # release one number at the pointer
    def release_one(self, time, forced):
        entry = self.table.pop(self.rp, None) or {"state": EMPTY, "attempt": 0, "copy": None}
        state = entry["state"]
        if state == DELIVERED:
            self.releases.append((time, self.rp, "data", entry["copy"], False))
        elif state == HELD and forced:
            self.releases.append((time, self.rp, "data", entry["copy"], True))
            self.counters.add("INFERRED", certain=self.rp not in self.risk)
        else:
            self.releases.append((time, self.rp, "missing", None, False))
            self.counters.add("MISSING")
        self.rp += 1
        self.rp_since = time

    def run_releases(self, time):
        while self.rp is not None:
            entry = self.table.get(self.rp)
            if entry is None or entry["state"] not in (DELIVERED, ACKED_MISSING):
                break
            self.release_one(time, False)

    def force_to(self, time, target):
        while self.rp < target:
            self.release_one(time, True)
        self.run_releases(time)

    def timeout_condition(self):
        """The number at the pointer is held or NAKed, or a later number in the window is known."""
        entry = self.table.get(self.rp)
        if entry is not None and entry["state"] in (HELD, NAKED):
            return True
        for index in range(self.rp + 1, self.rp + 64):
            entry = self.table.get(index)
            if entry is not None and entry["state"] != EMPTY:
                return True
        return False

    def timeout_fire(self):
        """Return when the number at the pointer times out, or None.

        The wait is compared with the TIMEOUT value in force at each moment, so a write that lowers it below
        the time already waited releases the number as soon as the value arrives."""
        start = max(self.rp_since, self.activity.get(self.rp, 0))
        changes = self.timeout_changes
        for position, (when, units) in enumerate(changes):
            following = changes[position + 1][0] if position + 1 < len(changes) else None
            if following is not None and following <= start:
                continue
            if units == 0:
                continue
            length = (units + self.prediction.variant.timeout_shift) * 256 * self.scenario.cclk_period
            fire = max(start + length, when)
            if following is None or fire < following:
                return fire
        return None

    def timeout_until(self, time):
        """Apply release timeouts that fire before the given time."""
        while self.rp is not None and self.timeout_condition():
            fire = self.timeout_fire()
            if fire is None or fire > time:
                return
            self.release_one(fire, True)
            self.run_releases(fire)

    def waiting_at_end(self, end):
        """Return the earliest time a pending timeout could fire, if one is pending at the end."""
        if self.rp is None or not self.timeout_condition():
            return None
        return self.timeout_fire()

    def reload(self, time, origin):
        """Flush the old window and unset the pointer; the next attempt-0 copy loads it after one gap.

        The copy that completes the run of stale copies is dropped, and so is every copy and verdict until the
        flush has released the old window: at least one cycle for each of its 64 numbers, and in the late
        variants also every beat of the held copies it streams, with a reverse record between any two."""
        self.warn("pointer reloaded after copy %d" % origin.n)
        first = len(self.releases)
        self.force_to(time, self.rp + 64)
        flushed = self.releases[first:]
        cycles = 64 + 8
        if self.prediction.variant.edge == "late":
            cycles = 64 * 2 + sum(len(entry[3]["words"]) + self.longest_frame + 4
                                  for entry in flushed if entry[2] == "data") + 60
        self.flush_until = time + cycles * self.scenario.cclk_period
        self.gap_from = self.rp
        self.rp = None
        self.table = {}
        self.stale_run = 0

    def load_after_gap(self, time, origin):
        """Release the numbers between the flushed window and the copy that loads the pointer."""
        self.rp = self.gap_from
        gap = (origin.sequence - (self.base + self.rp)) & 0xFF
        for _ in range(gap):
            self.release_one(time, True)
        if self.rp != origin.n:
            self.warn("reload gap reaches %d, the copy is %d" % (self.rp, origin.n))
        self.rp = origin.n
        self.gap_from = None

    def overrun_copy(self, time, item, index, released):
        """Note an overrun copy that can meet the pending register still holding an earlier one.

        The pending register holds one number until the forced releases before it have been committed. A copy
        may be dropped for a busy pending register only while the record port is stalled, or while the
        backlog of a stall drains; at any other time every overrun copy must be kept. Positions are counted in
        core cycles from the words on the line, one word a cycle at most from the decoder."""
        if not self.port_stalled(time):
            return
        block, word = item["origin"].end
        position = block * self.block_step + word
        if self.busy_until is not None and position < self.busy_until and index not in self.busy_numbers:
            self.risk.add(index)
            self.counters.add("DROPPED", certain=False)
            self.counters.add("MISSING", certain=False)
        beats = sum(len(entry[3]["words"]) for entry in released if entry[2] == "data")
        horizon = position + beats + self.drain_margin
        if self.busy_until is None or position >= self.busy_until:
            self.busy_numbers = set()
        self.busy_numbers.add(index)
        self.busy_until = max(self.busy_until or 0, horizon)

    def copy(self, time, item):
        origin = item["origin"]
        sequence = origin.sequence
        attempt = origin.attempt
        if self.flush_until is not None and time < self.flush_until:
            self.counters.add("DROPPED")
            return
        if self.rp is None:
            if attempt != 0:
                self.counters.add("STALE", certain=False)
                self.counters.add("DROPPED", certain=False)
                self.warn("retransmission %d.%d while the pointer is unset" % (origin.n, attempt))
                return
            if self.gap_from is not None:
                self.load_after_gap(time, origin)
            self.rp = origin.n
            self.rp_since = time
        distance = self.distance(sequence)
        if distance >= 128:
            self.counters.add("STALE")
            if attempt != 0:
                return
            self.stale_run += 1
            if self.stale_run == 4:
                self.reload(time, origin)
            return
        elif attempt == 0:
            self.stale_run = 0
        index = self.rp + distance
        if distance >= 64:
            released = len(self.releases)
            self.force_to(time, index - 63)
            self.overrun_copy(time, item, index, self.releases[released:])
        if index != origin.n:
            self.warn("copy %d read as number %d" % (origin.n, index))
        self.activity[index] = time
        entry = self.entry(index)
        state = entry["state"]
        newer = attempt > entry["attempt"]
        if state == EMPTY or (state in (NAKED, HELD) and newer):
            entry.update(state=HELD, attempt=attempt, copy=item)
            if attempt:
                self.counters.add("RETRANSMISSIONS")
        else:
            if state in (DELIVERED, ACKED_MISSING):
                self.warn("copy %d.%d after an ACK (%s)" % (origin.n, attempt, state))
            self.counters.add("STALE")
            if attempt:
                self.counters.add("RETRANSMISSIONS", certain=False)
        self.run_releases(time)

    def verdict(self, time, item):
        origin = item["origin"]
        sequence = origin.sequence
        attempt = origin.attempt
        ack = origin.frame_type == line.FRAME_ACK
        if self.rp is None or (self.flush_until is not None and time < self.flush_until):
            self.counters.add("STALE", certain=False)
            return
        distance = self.distance(sequence)
        index = self.rp + distance
        if distance >= 128:
            self.counters.add("STALE")
            return
        if distance >= 64:
            self.force_to(time, index - 63)
        self.activity[index] = time
        entry = self.entry(index)
        state = entry["state"]
        held = entry["attempt"]
        if state == EMPTY:
            entry.update(state=ACKED_MISSING if ack else NAKED, attempt=attempt, copy=None)
        elif state == HELD and attempt == held:
            if ack:
                entry["state"] = DELIVERED
            else:
                entry.update(state=NAKED, copy=None)
        elif state in (HELD, NAKED) and attempt > held:
            if state == HELD:
                self.warn("verdict %d.%d for a newer attempt than held" % (origin.n, attempt))
            entry.update(state=ACKED_MISSING if ack else NAKED, attempt=attempt, copy=None)
        elif state in (HELD, NAKED) and attempt < held:
            self.counters.add("STALE")
        else:
            self.warn("verdict %d.%d in state %s" % (origin.n, attempt, state))
            self.counters.add("STALE", certain=False)
        self.run_releases(time)


def forward_tag(sequence, first, last, status, attempt, inferred):
    return (sequence << 7) | (first << 6) | (last << 5) | (status << 3) | (attempt << 1) | inferred


def reverse_tag(sequence, first, last, status, attempt):
    return (1 << 15) | (sequence << 7) | (first << 6) | (last << 5) | (status << 3) | (attempt << 1)


def record_beats(words, tag_of):
    beats = []
    for position, word in enumerate(words):
        beats.append((tag_of(position == 0, position == len(words) - 1), word))
    return tuple(beats)


class Outcome:
    def __init__(self):
        self.forward = {}
        self.reverse = {}
        self.counters = None
        self.releases = []
        self.risk = set()


def predict(built, variant, forward_results, reverse_results, warnings, edges=(frozenset(), frozenset())):
    """Run one variant of the tap model and return its outcome."""
    s = built.scenario
    prediction = Prediction(built, variant, warnings)
    forward_lost, reverse_lost = prediction.schedule()
    forward_decoded = Prediction.decoded_flags(forward_lost, built.forward_blocks)
    reverse_decoded = Prediction.decoded_flags(reverse_lost, built.reverse_blocks)

    forward_latency = variant.latency_function(0)
    reverse_latency = variant.latency_function(1)
    core_resets = [assert_time for assert_time, _ in prediction.resets[0][1:]]
    forward = parse_direction(forward_decoded, forward_results, built.forward_end,
                              forward_latency, 29, line.forward_header_good,
                              prediction.copies_by_start, False, core_resets, edges[0])
    reverse = parse_direction(reverse_decoded, reverse_results, built.reverse_end,
                              reverse_latency, 59, line.reverse_header_good,
                              prediction.frames_by_start, True, core_resets, edges[1])

    # collect timed events
    events = []
    for block, ok in enumerate(forward_decoded):
        if ok:
            after_gap = block == 0 or not forward_decoded[block - 1] or block in edges[0]
            events.append((built.forward_end(block) + forward_latency(block), 1, "fwd_block",
                           (forward_results[block], after_gap)))
    for block, ok in enumerate(reverse_decoded):
        if ok:
            after_gap = block == 0 or not reverse_decoded[block - 1] or block in edges[1]
            events.append((built.reverse_end(block) + reverse_latency(block), 1, "rev_block",
                           (reverse_results[block], after_gap)))
    for item in forward.items:
        events.append((item["time"], 2, "copy", item))

    # Hold each verdict until its own copy has arrived. The far end answers only after the whole copy has passed the
    # tap, so a variant that pairs a slow forward path with a fast reverse one must not let the verdict overtake it.
    copy_times = {(item["origin"].n, item["origin"].attempt): item["time"] for item in forward.items}
    for item in reverse.items:
        origin = item["origin"]
        time = item["time"]
        if origin.frame_type in (line.FRAME_ACK, line.FRAME_NAK):
            time = max(time, copy_times.get((origin.n, origin.attempt), time))
        events.append((time, 2, "frame", item))
    for time in forward.header_errors:
        events.append((time, 1, "header_error", None))
    for time, item in forward.cuts:
        events.append((time, 1, "cut", item))
    for time, kind, fault in prediction.events:
        events.append((time, 1, kind, fault))
    lost_intervals = [(lost, built.forward_end) for lost in forward_lost] + \
        [(lost, built.reverse_end) for lost in reverse_lost]
    for (first, resume), end_of in lost_intervals:
        if first > 0:
            events.append((end_of(first), 1, "gap", resume - first))
    for assert_time, release in prediction.resets[0][1:]:
        events.append((assert_time, 0, "reset", release))
    # counter reads: the value is taken in some cycle between the request and the answer
    for when, address in getattr(s, "counter_reads", ()):
        for offset in (0, 150 * NS):
            events.append((when + offset, 3, "snapshot", (when, address)))
    for when, kind, argument, _, data in s.events:
        if kind == 4 and argument == 0x18:
            events.append((when, 0, "clear_high", data))
            events.append((when + 300 * NS, 0, "clear_low", data))
    events.sort(key=lambda e: (e[0], e[1]))

    counters = Counters()
    tracker = Tracker(prediction, counters)
    outcome = Outcome()
    end = s.end_time
    late_end = end + 2000 * NS
    in_reset_until = prediction.resets[0][0][1]
    record_cut = 0 if variant.edge == "early" else 60 * NS
    cclk_asserts = [a for a, _ in prediction.resets[0][1:]]
    longest_frame = max((len(frame.words) for frame in built.frames), default=1)

    def record_lost(time):
        return any(a - record_cut <= time < a for a in cclk_asserts)

    def port_times(records, other_longest):
        """Return when each record has left the port at the latest, in the late variants.

        Records that the model releases together leave one beat a cycle, and by round robin a record of the
        other direction may go between any two, so a backlog can still be waiting when cclk is reset."""
        times = []
        last = 0
        for time, beats in records:
            if variant.edge == "early":
                times.append(time)
                continue
            last = max(last, time) + (beats + other_longest) * s.cclk_period
            times.append(last)
        return times

    reverse_arrivals = []
    snapshots = {}
    names = dict(COUNTERS)
    for time, _, kind, payload in events:
        if time > late_end:
            break
        if kind == "snapshot":
            name = names[payload[1]]
            if time < in_reset_until:
                value = (0, 0)
            else:
                tracker.timeout_until(time)
                value = (counters.low[name], counters.high[name])
            snapshots.setdefault(payload, set()).add(value)
            continue
        if kind in ("copy", "frame") and time > end:
            continue
        if kind in ("clear_high", "clear_low"):
            for bit, (_, name) in enumerate(COUNTERS):
                if payload >> bit & 1:
                    if kind == "clear_high":
                        counters.high[name] = 0
                    else:
                        counters.low[name] = 0
            continue
        if time < in_reset_until and kind != "reset":
            continue
        tracker.timeout_until(time)
        if kind == "reset":
            counters.low = {name: 0 for name in counters.low}
            counters.high = {name: 0 for name in counters.high}
            # lanes that come back at different markers, or a lane clock stopped inside the reset, cost blocks
            counters.add("BLOCK_DROPS", 4, certain=False)
            tracker.clear(payload)
            in_reset_until = payload
            continue
        if kind in ("fwd_block", "rev_block"):
            (status, symbols, _), after_gap = payload
            prefix = "FWD_" if kind == "fwd_block" else "REV_"
            certain = time <= end
            counters.add(prefix + "BLOCKS", certain=certain)
            if time > end:
                continue
            if after_gap:
                counters.add(prefix + "CORRECTED", certain=status == STATUS_CORRECTED)
                if prefix == "FWD_":
                    counters.add("FWD_SYMBOLS_CORRECTED", symbols)
                    counters.add("FWD_SYMBOLS_CORRECTED", 8, certain=False)
            elif status == STATUS_CORRECTED:
                counters.add(prefix + "CORRECTED")
                if prefix == "FWD_":
                    counters.add("FWD_SYMBOLS_CORRECTED", symbols)
            elif status == STATUS_UNCORRECTABLE:
                counters.add(prefix + "UNCORRECTABLE")
            continue
        if time > end:
            warnings.append("%s: %s event after the end time" % (variant, kind))
            continue
        if kind == "header_error":
            counters.add("HEADER_ERRORS")
        elif kind == "cut":
            counters.add("DROPPED")
        elif kind == "lock_loss":
            counters.add("LOCK_LOSSES")
        elif kind == "lock_loss_maybe":
            counters.add("LOCK_LOSSES", certain=False)
        elif kind == "garbage_blocks":
            prefix, count = payload
            counters.add(prefix + "UNCORRECTABLE", count, certain=False)
            counters.add(prefix + "BLOCKS", count, certain=False)
        elif kind == "gap":
            counters.add("BLOCK_DROPS", payload + 2, certain=False)
        elif kind == "copy":
            tracker.copy(time, payload)
        elif kind == "frame":
            origin = payload["origin"]
            if origin.frame_type in (line.FRAME_ACK, line.FRAME_NAK):
                tracker.verdict(time, payload)
            reverse_arrivals.append((time, origin.index, payload))
    tracker.timeout_until(end)
    waiting = tracker.waiting_at_end(end)
    if waiting is not None and waiting < end + 3000 * NS:
        warnings.append("%s: a release timeout is pending at the end (earliest %.2f us)" % (variant, waiting / 1e6))

    # reverse records, lost when cclk is reset before they leave
    leave = port_times([(time, len(payload["words"])) for time, _, payload in reverse_arrivals], 30)
    for (time, index, payload), out in zip(reverse_arrivals, leave):
        if record_lost(time) or any(time < a <= out for a in cclk_asserts):
            continue
        outcome.reverse[index] = (payload, time > end - 500 * NS)

    # records of the forward direction
    leave = port_times([(r[0], len(r[3]["words"]) if r[2] == "data" else 1) for r in tracker.releases],
                       longest_frame)
    for (time, index, kind, item, inferred), out in zip(tracker.releases, leave):
        if time > end or record_lost(time) or any(time < a <= out for a in cclk_asserts):
            continue
        outcome.forward[index] = (kind, item, inferred, time > end - 500 * NS)
    outcome.counters = counters
    outcome.snapshots = snapshots
    outcome.releases = tracker.releases
    outcome.rp_set = tracker.rp is not None
    outcome.risk = set(tracker.risk)
    outcome.base = s.sequence_base
    return outcome


class Item:
    def __init__(self, kind, mask, sequence, beats, number=None):
        self.number = number
        self.kind = kind
        self.mask = mask
        self.sequence = sequence
        self.beats = beats


def forward_beats(item, inferred):
    origin = item["origin"]
    status = item["status"]

    def tag_of(first, last):
        return forward_tag(origin.sequence, int(first), int(last), status, origin.attempt, int(inferred))

    return record_beats(item["words"], tag_of)


def reverse_beats(item):
    origin = item["origin"]
    status = item["status"]
    sequence = (origin.words[0] >> 20) & 0xFF
    attempt = (origin.words[0] >> 18) & 0x3

    def tag_of(first, last):
        return reverse_tag(sequence, int(first), int(last), status, attempt)

    return record_beats(item["words"], tag_of)


def status_mask(item):
    return 0xFFFF & ~(0x3 << 3) if item["uncertain"] else 0xFFFF


def merge_beats(candidates, where, differences):
    """Return common beats and the tag mask under which every candidate matches."""
    beats, mask = candidates[0]
    for other, other_mask in candidates[1:]:
        if len(other) != len(beats) or any(a[1] != b[1] for a, b in zip(other, beats)):
            raise AssertionError("%s: variants disagree on record data" % where)
        mask &= other_mask
        for a, b in zip(other, beats):
            if a[0] != b[0]:
                mask &= ~(a[0] ^ b[0]) & 0xFFFF
    if len(set(candidates)) > 1:
        differences.append("%s: tag differs between variants" % where)
    return beats, mask


def merge(outcomes):
    """Combine the variants into expected items and counter ranges."""
    differences = []
    forward = []
    risk = set().union(*(o.risk for o in outcomes))
    indices = sorted(set().union(*(o.forward.keys() for o in outcomes)))
    for index in indices:
        entries = [o.forward.get(index) for o in outcomes]
        present = [e for e in entries if e is not None]
        optional = len(present) < len(entries) or any(e[3] for e in present)
        kinds = set(e[0] for e in present)
        candidates = [(forward_beats(e[1], e[2]), status_mask(e[1])) for e in present if e[0] == "data"]
        where = "forward number %d" % index
        found = []
        if len(present) < len(entries) and not any(e[3] for e in present):
            found.append("%s: present in %d of %d variants" % (where, len(present), len(entries)))
        if len(kinds) > 1:
            found.append("%s: data in some variants, missing in others" % where)
        beats, mask = (merge_beats(candidates, where, found) if candidates else ((), 0xFFFF))
        differences.extend(("forward", index, text) for text in found)
        if optional:
            kind = 3
        elif kinds == {"data"}:
            kind = 0
        elif kinds == {"missing"}:
            kind = 1
        else:
            kind = 2
        # a copy that may meet a busy pending register is either delivered or covered by a missing record
        if index in risk and kind == 0:
            kind = 2
        if index in risk:
            mask &= ~0x1
        sequence = (outcomes[0].base + index) & 0xFF
        forward.append(Item(kind, mask, sequence, beats, index))

    reverse = []
    indices = sorted(set().union(*(o.reverse.keys() for o in outcomes)))
    for index in indices:
        entries = [o.reverse.get(index) for o in outcomes]
        present = [e for e in entries if e is not None]
        where = "reverse frame %d" % index
        found = []
        if len(present) < len(entries) and not any(e[1] for e in present):
            found.append("%s: present in %d of %d variants" % (where, len(present), len(entries)))
        optional = len(present) < len(entries) or any(e[1] for e in present)
        candidates = [(reverse_beats(e[0]), status_mask(e[0])) for e in present]
        beats, mask = merge_beats(candidates, where, found)
        differences.extend(("reverse", index, text) for text in found)
        sequence = (present[0][0]["origin"].words[0] >> 20) & 0xFF
        reverse.append(Item(3 if optional else 0, mask, sequence, beats, index))

    counters = {}
    for _, name in COUNTERS:
        low = min(o.counters.low[name] for o in outcomes)
        high = max(o.counters.high[name] for o in outcomes)
        counters[name] = (low, high)
        lows = set(o.counters.low[name] for o in outcomes)
        if len(lows) > 1 and name not in ("FWD_BLOCKS", "REV_BLOCKS"):
            differences.append(("counter", name, "counter %s differs between variants: %s" % (name, sorted(lows))))
    return forward, reverse, counters, differences
