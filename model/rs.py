"""RS(255,239) reference codec"""

import random
import sys

PRIMITIVE = 0x11D
N = 255
K = 239
PARITY = N - K
T = PARITY // 2

# build log and antilog tables
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def inverse(a):
    return div(1, a)


def poly_mul(p, q):
    """Multiply polynomials stored lowest degree first."""
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(p, x):
    """Evaluate a polynomial stored lowest degree first."""
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


# generator with roots alpha^0 .. alpha^15, lowest degree first
GENERATOR = [1]
for root in range(PARITY):
    GENERATOR = poly_mul(GENERATOR, [EXP[root], 1])


# multiplication rows for the encoder taps and the syndrome points
ENCODER_ROWS = [[mul(x, GENERATOR[PARITY - 1 - i]) for x in range(256)] for i in range(PARITY)]
SYNDROME_ROWS = [[mul(x, EXP[j]) for x in range(256)] for j in range(PARITY)]


def encode(message):
    """Return the 255-byte systematic codeword for 239 message bytes."""
    message = bytes(message)
    if len(message) != K:
        raise ValueError("message must be %d bytes" % K)

    # divide message * x^16 by the generator; byte 0 is the highest power
    remainder = [0] * PARITY
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= ENCODER_ROWS[i][feedback]
    return message + bytes(remainder)


def syndromes(codeword):
    """Return S_j = c(alpha^j) for j = 0..15."""
    result = []
    for row in SYNDROME_ROWS:
        s = 0
        for byte in codeword:
            s = row[s] ^ byte
        result.append(s)
    return result


def berlekamp_massey(syndrome):
    """Return the error locator, lowest degree first."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, previous_discrepancy)
        update = [0] * shift + [mul(scale, c) for c in previous]
        candidate = locator + [0] * max(0, len(update) - len(locator))
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def decode(codeword):
    """Return (corrected codeword, symbols corrected) or (input, -1)."""
    received = bytes(codeword)
    if len(received) != N:
        raise ValueError("codeword must be %d bytes" % N)

    syndrome = syndromes(received)
    if not any(syndrome):
        return received, 0

    locator, length = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if degree != length or degree > T:
        return received, -1

    # search roots: list index k holds the coefficient of x^(254-k)
    positions = []
    for k in range(N):
        exponent = N - 1 - k
        if poly_eval(locator, EXP[(255 - exponent) % 255]) == 0:
            positions.append(k)
    if len(positions) != degree:
        return received, -1

    # evaluate error values (Forney, first root alpha^0)
    evaluator = poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = bytearray(received)
    for k in positions:
        locator_value = EXP[N - 1 - k]
        inverse_value = inverse(locator_value)
        denominator = poly_eval(derivative, inverse_value)
        if denominator == 0:
            return received, -1
        magnitude = mul(locator_value, div(poly_eval(evaluator, inverse_value), denominator))
        if magnitude == 0:
            return received, -1
        corrected[k] ^= magnitude

    # confirm the result is a codeword
    if any(syndromes(bytes(corrected))):
        return received, -1
    return bytes(corrected), degree


def self_test(seed=1, trials=40, verbose=True):
    """Encode, inject 0..12 errors and decode; return the number of failures."""
    rng = random.Random(seed)
    failures = 0
    for errors in range(0, 13):
        corrected_count = 0
        flagged_count = 0
        miscorrected_count = 0
        for _ in range(trials):
            message = bytes(rng.randrange(256) for _ in range(K))
            clean = encode(message)
            received = bytearray(clean)
            for k in rng.sample(range(N), errors):
                received[k] ^= rng.randrange(1, 256)
            output, count = decode(bytes(received))
            if count >= 0 and output == clean and count == errors:
                corrected_count += 1
            elif count == -1 and output == bytes(received):
                flagged_count += 1
            else:
                miscorrected_count += 1
        if errors <= T:
            ok = corrected_count == trials
        else:
            ok = corrected_count == 0 and flagged_count + miscorrected_count == trials
        if not ok:
            failures += 1
        if verbose:
            print("%2d errors: %3d corrected, %3d flagged, %3d miscorrected  %s"
                  % (errors, corrected_count, flagged_count, miscorrected_count,
                     "ok" if ok else "FAIL"))
    return failures


if __name__ == "__main__":
    # check the generator roots and a known property before the random trials
    assert all(poly_eval(GENERATOR, EXP[i]) == 0 for i in range(PARITY))
    assert not any(syndromes(encode(bytes(K))))
    result = self_test()
    print("rs self-test %s" % ("passed" if result == 0 else "FAILED"))
    sys.exit(1 if result else 0)
