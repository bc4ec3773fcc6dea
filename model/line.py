"""Line format of the camera link"""

from . import rs

MARKER_PATTERN = 0xD2A73C
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

FORWARD_WORDS = 32
FORWARD_PAYLOAD = 29
REVERSE_WORDS = 64
REVERSE_PAYLOAD = 59

FRAME_IDLE = 0
FRAME_ACK = 1
FRAME_NAK = 2
FRAME_DATA = 3


def crc8(value, top_bit):
    """CRC-8 (0x07, initial 0) over bits top_bit down to 8, MSB first."""
    crc = 0
    for bit in range(top_bit, 7, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def forward_header(sequence, attempt, length, application=0, packet_type=1, bad_crc=False):
    word = ((application & MASK32) << 32) | (packet_type << 24) | (length << 18) \
        | (attempt << 16) | ((sequence & 0xFF) << 8)
    crc = crc8(word, 63)
    if bad_crc:
        crc ^= 0x5A
    return word | crc


def forward_header_good(word):
    if crc8(word, 63) != word & 0xFF:
        return False
    packet_type = (word >> 24) & 0xF
    if packet_type > 1 or (word >> 18) & 0x1F > 29:
        return False
    return (word >> 23) & 1 == 0 and (word >> 28) & 0xF == 0


def reverse_header(frame_type, sequence, attempt, length):
    word = (frame_type << 28) | ((sequence & 0xFF) << 20) | (attempt << 18) | (length << 12)
    return word | crc8(word, 31)


def reverse_header_good(word):
    if crc8(word, 31) != word & 0xFF:
        return False
    return (word >> 8) & 0xF == 0 and (word >> 12) & 0x3F <= 58


def marker(count):
    return (MARKER_PATTERN << 8) | (count & 0xFF)


def block_bytes(words, word_bytes):
    data = bytearray()
    for word in words:
        data += word.to_bytes(word_bytes, "little")
    return data


def bytes_to_words(data, word_bytes):
    return [int.from_bytes(data[i:i + word_bytes], "little") for i in range(0, len(data), word_bytes)]


def encode_block(header, payload, word_bytes):
    """Return the block words for a header offset and the payload words."""
    words = [header << 8] + list(payload)
    data = block_bytes(words, word_bytes)
    codeword = rs.encode(bytes(data[1:240]))
    return bytes_to_words(bytes([0]) + codeword, word_bytes)


def decode_block(words, word_bytes):
    """Return (status, symbols, words): status 0 clean, 1 corrected, 2 uncorrectable."""
    data = block_bytes(words, word_bytes)
    corrected, count = rs.decode(bytes(data[1:256]))
    if count < 0:
        return 2, 0, None
    fixed = bytes_to_words(bytes([data[0]]) + corrected, word_bytes)
    return (1 if count else 0), count, fixed


class Scrambler:
    """Self-synchronous x^58+x^39+1 over 32-bit chunks, bit 0 first."""

    def __init__(self, history=0):
        # history holds the last 64 line bits, newest in bit 63
        self.history = history & MASK64

    def _taps(self):
        return ((self.history >> 25) ^ (self.history >> 6)) & MASK32

    def scramble(self, chunk):
        line = (chunk ^ self._taps()) & MASK32
        self.history = (self.history >> 32) | (line << 32)
        return line

    def descramble(self, line):
        data = (line ^ self._taps()) & MASK32
        self.history = (self.history >> 32) | (line << 32)
        return data


def split_chunks(word, word_bytes):
    if word_bytes == 8:
        return [word & MASK32, word >> 32]
    return [word]


def join_chunks(chunks):
    if len(chunks) == 2:
        return chunks[0] | (chunks[1] << 32)
    return chunks[0]


def shift_lane(words, offset):
    """Apply the deserializer bit offset: input n = ({a[n+1], a[n]} >> k)[31:0]."""
    if offset == 0:
        return list(words)
    result = []
    for n in range(len(words)):
        following = words[n + 1] if n + 1 < len(words) else 0
        result.append((((following << 32) | words[n]) >> offset) & MASK32)
    return result
