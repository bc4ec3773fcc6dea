"""Far end and line of the camera link"""

import heapq
import random

from . import line

# shortest far-end turnaround, from a verdict's reverse block passing the tap to the reply passing it, ps
SHORTEST_TURNAROUND = 140_000

WINDOW = 64


def at_time(value, time):
    return value(time) if callable(value) else value


class Scenario:
    """Everything that shapes the line traffic of one case (times in ps)."""

    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.cclk_period = 889
        self.pclk_period = 5000
        self.lane_periods = [2000, 2000, 4000]
        self.first_edges = [1000, 1370, 2210]
        self.cclk_first_edge = 500
        self.pclk_first_edge = 700
        self.skew = [0, 0]
        self.offsets = [5, 19, 11]
        self.counts = [17, 201]
        self.lead_blocks = 8
        self.rev_lead_blocks = 4
        self.duration = 8_000_000
        self.sequence_base = 0
        self.receiver_delay = 300_000
        self.sender_delay = 700_000
        self.packet_length = lambda n: None
        self.may_start = lambda time, n: True
        self.verdict = lambda n, attempt: "ack"
        self.retransmit_delay = lambda n, attempt: 0
        self.bad_header = lambda n, attempt: False
        self.verdict_time = lambda built, copy, ready: ready
        self.reverse_frame = lambda time: None
        self.forward_errors = {}
        self.choose_errors = None
        self.reverse_errors = {}
        self.lane_faults = []
        self.events = []
        self.end_time = None
        self.rs_symbols = 0
        self.loose = False
        self.registers = {0x04: 0x3, 0x08: 32, 0x0C: 0x42}
        self.race = False
        self.allowed = lambda built, difference: False
        self.notes = ""


class Copy:
    def __init__(self, n, sequence, attempt, words, bad):
        self.n = n
        self.sequence = sequence
        self.attempt = attempt
        self.words = words
        self.bad = bad
        self.length = len(words) - 1
        self.start = None
        self.end = None


class Frame:
    def __init__(self, index, frame_type, sequence, attempt, words):
        self.index = index
        self.frame_type = frame_type
        self.sequence = sequence
        self.attempt = attempt
        self.words = words
        self.start = None
        self.end = None
        self.n = None


class Line:
    """The built traffic of one case."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.random = random.Random(scenario.seed)
        period = scenario.lane_periods[0]
        self.forward_blocks = (scenario.duration + 1_500_000) // (33 * period) + 2
        self.reverse_blocks = (scenario.duration + 1_500_000) // (65 * scenario.lane_periods[2]) + 2
        self.lengths = {}
        self.applications = {}
        self.payloads = {}

    # lane word index of a block's marker, after skew and inserted words
    def marker_index(self, lane, block):
        s = self.scenario
        inserted = sum(f.bits for f in s.lane_faults
                       if f.kind == "insert" and f.lane == lane and f.block <= block)
        if lane < 2:
            return s.skew[lane] + 33 * block + inserted
        return 65 * block + inserted

    def marker_time(self, lane, block):
        s = self.scenario
        return s.first_edges[lane] + self.marker_index(lane, block) * s.lane_periods[lane]

    # line times of forward and reverse block words
    def forward_time(self, block, index):
        s = self.scenario
        return max(s.first_edges[lane] + (self.marker_index(lane, block) + 1 + index) * s.lane_periods[lane]
                   for lane in range(2))

    def forward_end(self, block):
        return self.forward_time(block, 31)

    def forward_start(self, block):
        return self.forward_time(block, -1)

    def reverse_time(self, block, index):
        s = self.scenario
        return s.first_edges[2] + (65 * block + 1 + index) * s.lane_periods[2]

    def reverse_end(self, block):
        return self.reverse_time(block, 63)

    def reverse_start(self, block):
        return self.reverse_time(block, -1)

    def build(self):
        s = self.scenario
        rng = self.random

        # slot queues in time order
        slots = []
        for block in range(s.lead_blocks, self.forward_blocks):
            for index in range(1, 30):
                slots.append((self.forward_time(block, index), 0, block, index))
        for block in range(s.rev_lead_blocks, self.reverse_blocks):
            for index in range(1, 60):
                slots.append((self.reverse_time(block, index), 1, block, index))
        slots.sort()

        forward_payload = [[0] * 29 for _ in range(self.forward_blocks)]
        forward_offset = [0] * self.forward_blocks
        reverse_payload = [[0] * 59 for _ in range(self.reverse_blocks)]
        reverse_offset = [0] * self.reverse_blocks

        self.copies = []
        self.frames = []
        observations = []
        retransmit_queue = []
        verdict_queue = []
        acked = {}
        attempt_of = {}
        oldest = 0
        next_new = 0
        no_more = False
        sending = None
        sending_position = 0
        receiving = None
        receiving_position = 0
        received_in_block = {}

        for time, direction, block, index in slots:
            if direction == 0:
                # apply verdicts that the sender has seen
                while observations and observations[0][0] <= time:
                    _, _, n, attempt, ack = heapq.heappop(observations)
                    if attempt != attempt_of.get(n):
                        continue
                    if ack:
                        acked[n] = True
                        while acked.get(oldest):
                            oldest += 1
                    else:
                        ready = time + s.retransmit_delay(n, attempt)
                        heapq.heappush(retransmit_queue, (ready, n, attempt + 1))

                # continue or start a packet
                if sending is None:
                    if retransmit_queue and retransmit_queue[0][0] <= time:
                        _, n, attempt = heapq.heappop(retransmit_queue)
                        sending = self._new_copy(n, attempt)
                    elif not no_more and next_new < oldest + WINDOW and s.may_start(time, next_new):
                        length = s.packet_length(next_new)
                        if length is None:
                            no_more = True
                        else:
                            sending = self._new_copy(next_new, 0, length)
                            next_new += 1
                    if sending is not None:
                        attempt_of[sending.n] = sending.attempt
                        sending.start = (block, index)
                        sending_position = 0
                        if forward_offset[block] == 0:
                            forward_offset[block] = index
                        self.copies.append(sending)
                if sending is not None:
                    forward_payload[block][index - 1] = sending.words[sending_position]
                    sending_position += 1
                    if sending_position == len(sending.words):
                        sending.end = (block, index)
                        self._receive(sending, verdict_queue)
                        sending = None
            else:
                # continue or start a reverse frame
                if receiving is None:
                    if verdict_queue and verdict_queue[0][0] <= time:
                        _, _, n, attempt, ack = heapq.heappop(verdict_queue)
                        frame_type = line.FRAME_ACK if ack else line.FRAME_NAK
                        sequence = (s.sequence_base + n) & 0xFF
                        words = [line.reverse_header(frame_type, sequence, attempt, 0)]
                        receiving = Frame(len(self.frames), frame_type, sequence, attempt, words)
                        receiving.n = n
                        # The sender can act only once the whole reverse block has passed the tap, plus the
                        # shortest turnaround that the specification allows.
                        seen = max(time + at_time(s.sender_delay, time), self.reverse_end(block) + SHORTEST_TURNAROUND)
                        heapq.heappush(observations, (seen, len(self.frames), n, attempt, ack))
                    else:
                        length = s.reverse_frame(time)
                        if length is not None:
                            sequence = rng.randrange(256)
                            words = [line.reverse_header(line.FRAME_DATA, sequence, 0, length)]
                            words += [rng.getrandbits(32) for _ in range(length)]
                            receiving = Frame(len(self.frames), line.FRAME_DATA, sequence, 0, words)
                    if receiving is not None:
                        receiving.start = (block, index)
                        receiving_position = 0
                        if reverse_offset[block] == 0:
                            reverse_offset[block] = index
                        self.frames.append(receiving)
                if receiving is not None:
                    reverse_payload[block][index - 1] = receiving.words[receiving_position]
                    receiving_position += 1
                    if receiving_position == len(receiving.words):
                        receiving.end = (block, index)
                        receiving = None

        self.last_new = next_new
        self._encode(forward_payload, forward_offset, reverse_payload, reverse_offset)

    def _new_copy(self, n, attempt, length=None):
        s = self.scenario
        if length is None:
            length = self.lengths[n]
        else:
            self.lengths[n] = length
            self.applications[n] = self.random.getrandbits(32)
            self.payloads[n] = [self.random.getrandbits(64) for _ in range(length)]
        bad = s.bad_header(n, attempt)
        sequence = (s.sequence_base + n) & 0xFF
        header = line.forward_header(sequence, attempt, length, self.applications[n], bad_crc=bad)
        return Copy(n, sequence, attempt, [header] + self.payloads[n], bad)

    def _receive(self, copy, verdict_queue):
        """Queue the far receiver's verdict for a copy that has just ended."""
        s = self.scenario
        block = copy.end[0]
        end = self.forward_end(block)
        ready = s.verdict_time(self, copy, end + at_time(s.receiver_delay, end))

        # a bad header also loses every later packet that starts in its block
        lost = copy.bad
        for other in reversed(self.copies):
            if other is copy:
                continue
            if other.start[0] < copy.start[0]:
                break
            if other.bad and other.start[0] == copy.start[0] and other.start[1] < copy.start[1]:
                lost = True
        copy.receiver_lost = lost
        choice = "nak" if lost else s.verdict(copy.n, copy.attempt)
        if choice is None:
            return
        heapq.heappush(verdict_queue, (ready, len(self.copies), copy.n, copy.attempt, choice == "ack"))

    def _encode(self, forward_payload, forward_offset, reverse_payload, reverse_offset):
        s = self.scenario
        rng = self.random

        # forward blocks: encode, scramble, inject tap-side errors
        scrambler = line.Scrambler(rng.getrandbits(64))
        self.forward_clean = []
        self.forward_line = []
        for block in range(self.forward_blocks):
            words = line.encode_block(forward_offset[block], forward_payload[block], 8)
            self.forward_clean.append(words)
            scrambled = []
            for word in words:
                chunks = [scrambler.scramble(c) for c in line.split_chunks(word, 8)]
                scrambled.append(line.join_chunks(chunks))
            self.forward_line.append(scrambled)

        scrambler = line.Scrambler(rng.getrandbits(64))
        self.reverse_clean = []
        self.reverse_line = []
        for block in range(self.reverse_blocks):
            words = line.encode_block(reverse_offset[block], reverse_payload[block], 4)
            self.reverse_clean.append(words)
            self.reverse_line.append([scrambler.scramble(word) for word in words])

        # inject the tap's own line errors, which the far end never sees
        if s.choose_errors is not None:
            s.choose_errors(self)
        for block, flips in s.forward_errors.items():
            for word_index, bit in flips:
                self.forward_line[block][word_index] ^= 1 << bit
        for block, flips in s.reverse_errors.items():
            for word_index, bit in flips:
                self.reverse_line[block][word_index] ^= 1 << bit

    def lane_words(self):
        """Return the three lane input streams as driven at the pins."""
        s = self.scenario
        rng = random.Random(s.seed * 7 + 3)
        lanes = []
        for lane in range(2):
            words = [rng.getrandbits(32) for _ in range(s.skew[lane])]
            for block in range(self.forward_blocks):
                while len(words) < self.marker_index(lane, block):
                    words.append(rng.getrandbits(32))
                words.append(line.marker(s.counts[0] + block))
                for word in self.forward_line[block]:
                    words.append((word >> (32 * lane)) & line.MASK32)
            lanes.append(words)
        words = []
        for block in range(self.reverse_blocks):
            words.append(line.marker(s.counts[1] + block))
            words.extend(self.reverse_line[block])
        lanes.append(words)

        # apply line faults (bit slips, garbage) before the deserializer offset
        for fault in s.lane_faults:
            fault.apply(lanes, self, rng)

        result = []
        for lane in range(3):
            shifted = shift_with_slips(lanes[lane], s.offsets[lane], slips_for(s, lane))
            result.append(shifted)
        return result


def slips_for(scenario, lane):
    return sorted((fault.word, fault.shift) for fault in scenario.lane_faults
                  if fault.kind in ("slip", "insert") and fault.lane == lane and fault.shift)


def shift_with_slips(words, offset, slips):
    """Deserialize a lane at a bit offset that grows by the given bits at each slip word."""
    if not slips:
        return line.shift_lane(words, offset)
    bits = 0
    for word in reversed(words):
        bits = (bits << 32) | word
    result = []
    position = offset
    pending = list(slips)
    total = len(words) * 32
    for n in range(len(words) - 1):
        while pending and pending[0][0] <= n:
            position += pending.pop(0)[1]
        start = 32 * n + position
        if start + 32 > total:
            break
        result.append((bits >> start) & line.MASK32)
    while len(result) < len(words):
        result.append(0)
    return result


class LaneFault:
    """A bit slip (the deserializer drops bits) or a run of garbage words on one lane."""

    def __init__(self, kind, lane, block, blocks=0, bits=1, start=None, stop=None, shift=None):
        self.shift = bits if shift is None and kind == "slip" else shift
        self.start = start
        self.stop = stop
        self.kind = kind
        self.lane = lane
        self.block = block
        self.blocks = blocks
        self.bits = bits
        self.word = None

    def apply(self, lanes, built, rng):
        s = built.scenario
        if self.kind == "stop":
            return
        if self.kind == "insert":
            self.word = built.marker_index(self.lane, self.block) - self.bits
            return
        start = built.marker_index(self.lane, self.block)
        span = 33 if self.lane < 2 else 65
        self.word = start
        if self.kind == "garbage":
            for position in range(start, start + span * self.blocks):
                lanes[self.lane][position] = rng.getrandbits(32)
