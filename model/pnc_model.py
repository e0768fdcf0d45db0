"""Bit-exact reference model of Kromeriz-PNC.

Complex words are (re, im) tuples of Python ints. Every word length, rounding
and order of operations follows the specification, section Arithmetic.
"""

from dataclasses import dataclass, field

SUBCARRIERS = 3168
CHUNKS = 16
CHUNK_TONES = 4
LAST_CHUNK_START = SUBCARRIERS - CHUNK_TONES
LOAD_WORDS = 2 * CHUNKS * CHUNK_TONES

SAMPLE_BITS = 12
TAP_BITS = 16
TAP_FRACTION = 14
SOLVER_BITS = 32
SOLVER_FRACTION = 24
RECIPROCAL_FRACTION = 18
NORMALIZED_LEADING_ONE = 22
PIVOT_LIMIT = 4096
LOADING_SCALE = 16

# b carries two fraction bits fewer than G, so the solution x has 22 and the
# taps drop 8 of them
TAP_SHIFT = 8

ZERO = (0, 0)
TAP_ONE = (1 << TAP_FRACTION, 0)
IDENTITY_TAPS = (ZERO, TAP_ONE, ZERO)


@dataclass
class Config:
    loading: int = 0
    count0: int = 0
    count1: int = 0
    start0: list = field(default_factory=lambda: [0] * CHUNKS)
    start1: list = field(default_factory=lambda: [0] * CHUNKS)


@dataclass
class Gram:
    g11: int
    g22: int
    g33: int
    g21: tuple
    g31: tuple
    g32: tuple


@dataclass
class Flags:
    singular: bool = False
    saturation: bool = False
    chunk_range: bool = False
    no_estimate: bool = False
    saturated_count: int = 0


# rounding and saturation

def rnd(x, s):
    if s == 0:
        return x
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return magnitude if x >= 0 else -magnitude


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return min(max(x, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# complex words

def conj(x):
    return (x[0], -x[1])


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def rounded(x, s, w):
    return (sat(rnd(x[0], s), w), sat(rnd(x[1], s), w))


# estimate words

def unpack_estimate(word):
    h = (signed(word, 16), signed(word >> 16, 16))
    p = (signed(word >> 32, 16), signed(word >> 48, 16))
    return h, p


def pack_estimate(h, p):
    fields = (h[0], h[1], p[0], p[1])
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(fields))


def hp(h, p):
    return rounded(product(h, p), 14, 16)


def estimate_index(layer, chunk, tone):
    return (layer << 6) | (chunk << 2) | tone


# gram accumulation

def counted_chunks(count, starts):
    chunk_range = count > CHUNKS
    chunks = []
    for chunk in range(min(count, CHUNKS)):
        if starts[chunk] > LAST_CHUNK_START:
            chunk_range = True
        else:
            chunks.append(chunk)
    return chunks, chunk_range


def gram(y_layer0, y_layer1, est_words, config):
    matrix = [[ZERO] * 3 for _ in range(3)]
    rhs = [ZERO] * 3
    counted = 0
    chunk_range = False

    layers = ((y_layer0, config.count0, config.start0),
              (y_layer1, config.count1, config.start1))
    for layer, (samples, count, starts) in enumerate(layers):
        chunks, out_of_range = counted_chunks(count, starts)
        chunk_range |= out_of_range
        counted += len(chunks)

        for chunk in chunks:
            start = starts[chunk]
            tones = [hp(*unpack_estimate(est_words[estimate_index(layer, chunk, tone)]))
                     for tone in range(CHUNK_TONES)]
            for tone in (1, 2):
                regressor = (tones[tone + 1], tones[tone], tones[tone - 1])
                sample = samples[start + tone]
                for i in range(3):
                    for j in range(i + 1):
                        matrix[i][j] = add(matrix[i][j], product(conj(regressor[i]), regressor[j]))
                    rhs[i] = add(rhs[i], product(conj(regressor[i]), sample))

    result = Gram(g11=matrix[0][0][0], g22=matrix[1][1][0], g33=matrix[2][2][0],
                  g21=matrix[1][0], g31=matrix[2][0], g32=matrix[2][1])
    return result, rhs, counted, chunk_range


# solver arithmetic

def mul(x, y):
    return rounded(product(x, y), SOLVER_FRACTION, SOLVER_BITS)


def mulc(x, y):
    return mul(conj(x), y)


def sub(x, y):
    return (sat(x[0] - y[0], SOLVER_BITS), sat(x[1] - y[1], SOLVER_BITS))


def recip(d):
    return min(((1 << 43) + d) // (2 * d), (1 << 31) - 1)


def mulr(x, r):
    return rounded((x[0] * r, x[1] * r), RECIPROCAL_FRACTION, SOLVER_BITS)


def normalize(value, shift):
    shifted = rnd(value, shift) if shift > 0 else value << -shift
    return sat(shifted, SOLVER_BITS)


def normalize_complex(x, shift):
    return (normalize(x[0], shift), normalize(x[1], shift))


# solver

def solve(gram_matrix, rhs, loading, identity):
    if identity:
        return IDENTITY_TAPS, False

    # load
    diagonal = [entry + loading * LOADING_SCALE
                for entry in (gram_matrix.g11, gram_matrix.g22, gram_matrix.g33)]
    largest = max(diagonal)
    if largest <= 0:
        return IDENTITY_TAPS, True

    # normalize
    shift = largest.bit_length() - 1 - NORMALIZED_LEADING_ONE
    a11, a22, a33 = ((normalize(entry, shift), 0) for entry in diagonal)
    a21 = normalize_complex(gram_matrix.g21, shift)
    a31 = normalize_complex(gram_matrix.g31, shift)
    a32 = normalize_complex(gram_matrix.g32, shift)
    b1, b2, b3 = (normalize_complex(entry, shift) for entry in rhs)

    # factor
    d1 = a11[0]
    if d1 < PIVOT_LIMIT:
        return IDENTITY_TAPS, True
    r1 = recip(d1)
    l21 = mulr(a21, r1)
    l31 = mulr(a31, r1)

    d2 = sub(a22, mulc(l21, a21))[0]
    if d2 < PIVOT_LIMIT:
        return IDENTITY_TAPS, True
    r2 = recip(d2)
    n32 = sub(a32, mulc(a21, l31))
    l32 = mulr(n32, r2)

    d3 = sub(sub(a33, mulc(l31, a31)), mulc(l32, n32))[0]
    if d3 < PIVOT_LIMIT:
        return IDENTITY_TAPS, True
    r3 = recip(d3)

    # substitute
    z1 = b1
    z2 = sub(b2, mul(l21, z1))
    z3 = sub(sub(b3, mul(l31, z1)), mul(l32, z2))
    w1 = mulr(z1, r1)
    w2 = mulr(z2, r2)
    w3 = mulr(z3, r3)
    x3 = w3
    x2 = sub(w2, mulc(l32, x3))
    x1 = sub(sub(w1, mulc(l21, x2)), mulc(l31, x3))

    # taps j(-1), j(0), j(1)
    taps = tuple(rounded(x, TAP_SHIFT, TAP_BITS) for x in (x1, x2, x3))
    return taps, False


# sweep

def sweep_subcarriers(y_layer, taps):
    minus, centre, plus = (conj(tap) for tap in taps)
    out_layer = []
    saturated = []
    for k in range(SUBCARRIERS):
        total = add(add(product(plus, y_layer[(k + 1) % SUBCARRIERS]),
                        product(centre, y_layer[k])),
                    product(minus, y_layer[k - 1]))
        exact = (rnd(total[0], TAP_FRACTION), rnd(total[1], TAP_FRACTION))
        value = (sat(exact[0], SAMPLE_BITS), sat(exact[1], SAMPLE_BITS))
        out_layer.append(value)
        saturated.append(value != exact)
    return out_layer, saturated


def sweep(y_layer, taps):
    out_layer, saturated = sweep_subcarriers(y_layer, taps)
    return out_layer, any(saturated)


# SATURATED register, SYMBOL above COUNT

def saturated_register(symbol_count, saturated_count):
    return (symbol_count & 0xFFFF) << 16 | saturated_count


# one symbol

def process_symbol(y0, y1, est_words, config):
    flags = Flags()
    if est_words is None:
        taps = IDENTITY_TAPS
        flags.no_estimate = True
    else:
        gram_matrix, rhs, counted, flags.chunk_range = gram(y0, y1, est_words, config)
        taps, flags.singular = solve(gram_matrix, rhs, config.loading, counted == 0)
        flags.singular |= counted == 0

    out0, saturated0 = sweep_subcarriers(y0, taps)
    out1, saturated1 = sweep_subcarriers(y1, taps)
    flags.saturated_count = sum(saturated0) + sum(saturated1)
    flags.saturation = flags.saturated_count != 0
    return taps, out0, out1, flags
