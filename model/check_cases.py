"""Independent receiver check of the generated vectors"""

import os
import sys

from . import line
from . import rs

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MASK32 = 0xFFFFFFFF


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def line_words(inputs, offset):
    """Undo the deserializer offset: rebuild the line words a[n+1] from x[n] and x[n+1]."""
    if offset == 0:
        return list(inputs)
    result = []
    for n in range(len(inputs) - 1):
        result.append(((inputs[n] >> (32 - offset)) | (inputs[n + 1] << offset)) & MASK32)
    return result


def find_blocks(inputs, spacing):
    """Search every offset for markers at the block spacing; return the blocks in line order."""
    found = {}
    offsets = set()
    for offset in range(32):
        words = line_words(inputs, offset)
        hits = set(j for j, w in enumerate(words) if w >> 8 == line.MARKER_PATTERN)
        for j in hits:
            if (j + spacing in hits or j - spacing in hits) and j + spacing <= len(words):
                found[j] = (words[j] & 0xFF, j, words[j + 1:j + spacing])
                offsets.add(offset)
    return sorted(offsets), [found[j] for j in sorted(found)]


def decode_stream(blocks, word_bytes, payload_words):
    """Descramble and decode blocks as the tap does; a break in the counts is a lost block."""
    descrambler = line.Scrambler(0)
    decoded = []
    previous = None
    for count, words in blocks:
        data = []
        for word in words:
            if word_bytes == 8:
                chunks = [descrambler.descramble(word & MASK32), descrambler.descramble(word >> 32)]
                data.append(chunks[0] | (chunks[1] << 32))
            else:
                data.append(descrambler.descramble(word))
        if previous is not None and count != (previous + 1) & 0xFF:
            decoded.append((None, None))
        previous = count
        raw = line.block_bytes(data, word_bytes)
        fixed, corrected = rs.decode(bytes(raw[1:]))
        if corrected < 0:
            decoded.append((2, None))
            continue
        decoded.append((min(corrected, 1), line.bytes_to_words(bytes([raw[0]]) + fixed, word_bytes)))
    return decoded


def parse(decoded, payload_words, good, length_of):
    """Return the packets or frames found, as word lists in line order."""
    records = []
    mode = "resync"
    current = None
    for status, words in decoded:
        if words is None:
            mode = "resync"
            current = None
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
                if not good(word):
                    mode = "resync"
                    break
                current = [word]
                need = length_of(word)
                mode = "payload"
            else:
                current.append(word)
            if mode == "payload" and len(current) == need + 1:
                records.append(tuple(current))
                mode = "header"
    return records


def check_case(name, root=CASES):
    folder = os.path.join(root, name)
    errors = []
    lanes = [read_hex(os.path.join(folder, f + ".hex")) for f in ("fwd0", "fwd1", "rev")]
    params = read_hex(os.path.join(folder, "params.hex"))
    if params[11:14] != [len(w) for w in lanes]:
        errors.append("lane word counts differ from params")
    sizes = [len(read_hex(os.path.join(folder, f + ".hex")))
             for f in ("fwd_items", "fwd_beats", "rev_items", "rev_beats", "regs", "events")]
    if params[14:20] != sizes:
        errors.append("item, beat, check or event counts differ from params")

    # forward: pair each lane 0 block with the lane 1 block of equal count nearest to it
    offset0, blocks0 = find_blocks(lanes[0], 33)
    offset1, blocks1 = find_blocks(lanes[1], 33)
    merged = []
    skews = set()
    for count, position, words in blocks0:
        partners = [(abs(p - position), p, w) for c, p, w in blocks1 if c == count and abs(p - position) <= 20]
        if not partners:
            continue
        _, partner_position, partner = min(partners)
        skews.add(partner_position - position)
        merged.append((count, [a | (b << 32) for a, b in zip(words, partner)]))
    forward = decode_stream(merged, 8, 29)
    packets = parse(forward, 29, line.forward_header_good, lambda w: (w >> 18) & 0x1F)

    offset2, blocks2 = find_blocks(lanes[2], 65)
    reverse = decode_stream([(c, w) for c, _, w in blocks2], 4, 59)
    frames = parse(reverse, 59, line.reverse_header_good, lambda w: (w >> 12) & 0x3F)
    print("check %s: lane offsets %s %s %s, lane 1 minus lane 0 %s words, %d forward blocks (%d uncorrectable), "
          "%d packets, %d reverse blocks, %d frames" % (
              name, offset0, offset1, offset2, sorted(skews), len(merged),
              sum(1 for s, _ in forward if s == 2), len(packets), len(blocks2), len(frames)))

    # forward items: data beats must be packets on the line, numbers consecutive
    items = read_hex(os.path.join(folder, "fwd_items.hex"))
    beats = read_hex(os.path.join(folder, "fwd_beats.hex"))
    on_line = set(packets)
    previous = None
    for item in items:
        kind = item >> 60
        mask = (item >> 40) & 0xFFFF
        sequence = (item >> 32) & 0xFF
        count = (item >> 24) & 0xFF
        first = item & 0xFFFFFF
        if previous is not None and sequence != (previous + 1) & 0xFF and kind != 3:
            errors.append("forward item sequence %d follows %d" % (sequence, previous))
        previous = sequence
        if kind in (0, 2, 3) and count:
            words = tuple(beats[first + i] & ((1 << 64) - 1) for i in range(count))
            tags = [beats[first + i] >> 64 for i in range(count)]
            if words not in on_line:
                errors.append("forward item %d (sequence %d) is not a packet on the line" % (items.index(item), sequence))
            header = words[0]
            for i, tag in enumerate(tags):
                expect = ((header >> 8) & 0xFF) << 7 | (int(i == 0) << 6) | (int(i == count - 1) << 5) \
                    | (((header >> 16) & 3) << 1)
                if (tag ^ expect) & mask & 0xFFE6:
                    errors.append("forward item sequence %d beat %d tag %04x" % (sequence, i, tag))
            if (header >> 8) & 0xFF != sequence or count != ((header >> 18) & 0x1F) + 1:
                errors.append("forward item sequence %d header disagrees" % sequence)

    # reverse items: frames in line order
    items = read_hex(os.path.join(folder, "rev_items.hex"))
    beats = read_hex(os.path.join(folder, "rev_beats.hex"))
    position = 0
    for item in items:
        kind = item >> 60
        count = (item >> 24) & 0xFF
        first = item & 0xFFFFFF
        words = tuple(beats[first + i] & MASK32 for i in range(count))
        while position < len(frames) and frames[position] != words:
            position += 1
        if position == len(frames):
            errors.append("reverse item %d is not the next frame on the line" % items.index(item))
            break
        position += 1

    for text in errors[:10]:
        print("check %s: ERROR %s" % (name, text))
    return not errors


def main(arguments):
    root = CASES
    if arguments[:1] == ["--cases"]:
        root = arguments[1]
        arguments = arguments[2:]
    # tests/cases/checks holds the target scripts' inputs, not a bench case
    names = arguments or sorted(name for name in os.listdir(root) if name != "checks")
    failed = [name for name in names if not check_case(name, root)]
    if failed:
        print("vector check FAILED: %s" % ", ".join(failed))
        sys.exit(1)
    print("vector check passed for %d cases" % len(names))


if __name__ == "__main__":
    main(sys.argv[1:])
