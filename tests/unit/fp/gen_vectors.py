#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Test vectors for the FP32 unit testbenches
# ============================================================================

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import fp32  # noqa: E402

MARKER = 0xA

ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
NEG_ONE = 0xBF800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
SNAN = 0x7F800001
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
TWO_60 = 0x5D800000
NEG_TWO_60 = 0xDD800000


# ---------------------------------------------------------------- random words

def fraction(rng):
    """Fraction field, often sparse so that ties and exact results occur."""
    kind = rng.random()
    if kind < 0.6:
        return rng.getrandbits(23)
    if kind < 0.75:
        return 0
    if kind < 0.85:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    bits = 0
    for _ in range(rng.randint(1, 3)):
        bits |= 1 << rng.randrange(23)
    return bits


def make_word(rng, exponent, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    exponent = min(max(exponent, 0), 255)
    word = (sign << 31) | (exponent << 23) | fraction(rng)
    return word


def odd_word(rng):
    """Zero, subnormal, infinity or NaN."""
    sign = rng.getrandbits(1) << 31
    return rng.choice([
        sign,
        sign | rng.randrange(1, 1 << 23),
        sign | POS_INF,
        sign | POS_INF | rng.randrange(1, 1 << 23),
    ])


def near(rng, exponent, spread):
    return exponent + rng.randint(-spread, spread)


# ---------------------------------------------------------------- FMA vectors

def fma_expected(a, b, c, neg, op):
    if op == 1:
        return fp32.fmin(b, c)
    if op == 2:
        return fp32.cmin(a, b, c)
    return fp32.fma(a, b, c, neg)


def fma_vectors(rng, count):
    directed_set = [ZERO, NEG_ZERO, 0x00000001, 0x807FFFFF, ONE, NEG_ONE,
                    MAX_NORMAL, MIN_NORMAL, POS_INF, NEG_INF, QNAN, SNAN,
                    TWO_60, 0x3F800001]
    vectors = []
    for a, b, c in itertools.product(directed_set, repeat=3):
        for neg in (0, 1):
            vectors.append((a, b, c, neg, 0))
        vectors.append((a, b, c, rng.getrandbits(1), 1))
        vectors.append((a, b, c, rng.getrandbits(1), 2))

    # results that round across the flush and overflow limits
    for _ in range(400):
        a = make_word(rng, rng.randint(1, 254))
        target = rng.choice([0, 1, 2, 253, 254, 255])
        b = make_word(rng, target + 127 - (a >> 23 & 0xFF) + rng.randint(-1, 1))
        vectors.append((a, b, make_word(rng, rng.randint(0, 3)) if rng.random() < 0.5 else ZERO,
                        rng.getrandbits(1), 0))

    # products that are exact ties, broken only by a C far below them
    ties = 0
    while ties < 600:
        a = make_word(rng, near(rng, 127, 30))
        b = make_word(rng, near(rng, 127, 30))
        product = fp32.significand_of(a) * fp32.significand_of(b)
        below = product.bit_length() - 25
        if not (product >> below) & 1 or product & ((1 << below) - 1):
            continue
        ties += 1
        product_exponent = (a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 127
        c = make_word(rng, max(1, product_exponent - rng.randint(20, 110)))
        vectors.append((a, b, c, rng.getrandbits(1), 0))

    # products nearly cancelled by C
    for _ in range(count // 5):
        a = make_word(rng, near(rng, 127, 40))
        b = make_word(rng, near(rng, 127, 40))
        neg = rng.getrandbits(1)
        product, error = fp32.fma(a, b, ZERO, neg)
        if error or (product & 0x7F800000) == 0:
            continue
        c = (product ^ 0x80000000) + rng.randint(-3, 3)
        vectors.append((a, b, c & 0xFFFFFFFF, neg, 0))

    while len(vectors) < len(directed_set) ** 3 * 4 + 1000 + count:
        kind = rng.random()
        if kind < 0.8:
            a = make_word(rng, near(rng, 127, 50))
            b = make_word(rng, near(rng, 127, 50))
            product_exponent = (a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 127
            spread = 30 if rng.random() < 0.7 else 80
            c = make_word(rng, max(1, min(254, near(rng, product_exponent, spread))))
        elif kind < 0.9:
            a = make_word(rng, rng.randint(1, 254))
            b = make_word(rng, rng.randint(1, 254))
            c = make_word(rng, rng.randint(1, 254))
        else:
            words = [make_word(rng, near(rng, 127, 20)) for _ in range(3)]
            words[rng.randrange(3)] = odd_word(rng)
            a, b, c = words
        op = 0 if rng.random() < 0.85 else rng.choice([1, 2, 3])
        vectors.append((a, b, c, rng.getrandbits(1), op))

    lines = []
    for a, b, c, neg, op in vectors:
        result, error = fma_expected(a, b, c, neg, op)
        lines.append((MARKER, a, b, c, neg, op, result, error))
    return lines


def fma_line(fields):
    marker, a, b, c, neg, op, result, error = fields
    return '%x%08x%08x%08x%x%x%08x%x' % (marker, a, b, c, neg, op, result, error)


# ---------------------------------------------------------------- sum vectors

def add4_expected(xs, mode):
    return fp32.min4(xs) if mode else fp32.add4(xs)


def add4_vectors(rng, count):
    directed_set = [ZERO, NEG_ZERO, 0x80000001, ONE, NEG_ONE, POS_INF, QNAN, MAX_NORMAL]
    vectors = []
    for xs in itertools.product(directed_set, repeat=4):
        vectors.append((list(xs), 0))
        vectors.append((list(xs), 1))

    # large terms cancel and a small one far below them is dropped
    for order in itertools.permutations([TWO_60, NEG_TWO_60, ONE, ZERO]):
        vectors.append((list(order), 0))
    for order in itertools.permutations([TWO_60, NEG_TWO_60, 0x3F800001, NEG_ONE]):
        vectors.append((list(order), 0))
    vectors.append(([NEG_ZERO, NEG_ZERO, NEG_ZERO, 0x807FFFFF], 0))
    vectors.append(([MIN_NORMAL, 0x80800001, ZERO, ZERO], 0))
    vectors.append(([MAX_NORMAL, MAX_NORMAL, 0xFF7FFFFF, ZERO], 0))

    target = len(vectors) + count
    while len(vectors) < target:
        kind = rng.random()
        largest = rng.randint(1, 254)
        if kind < 0.5:
            spread = rng.choice([3, 30, 60])
            xs = [make_word(rng, max(1, largest - rng.randint(0, spread))) for _ in range(4)]
        elif kind < 0.75:
            # pairs that nearly cancel
            first = make_word(rng, largest)
            second = make_word(rng, max(1, largest - rng.randint(0, 30)))
            xs = [first, (first ^ 0x80000000) + rng.randint(-2, 2),
                  second, (second ^ 0x80000000) + rng.randint(-40, 40)]
            xs = [x & 0xFFFFFFFF for x in xs]
            rng.shuffle(xs)
        elif kind < 0.85:
            xs = [make_word(rng, rng.choice([1, 2, 3, 252, 253, 254])) for _ in range(4)]
        elif kind < 0.92:
            xs = [make_word(rng, max(1, largest - rng.randint(0, 10))) for _ in range(4)]
            xs[rng.randrange(4)] = odd_word(rng)
        else:
            xs = [make_word(rng, max(1, largest - rng.randint(0, 10))) for _ in range(4)]
            xs[rng.randrange(4)] = xs[rng.randrange(4)]
            vectors.append((xs, 1))
            continue
        vectors.append((xs, 1 if rng.random() < 0.1 else 0))

    lines = []
    for xs, mode in vectors:
        result, error = add4_expected(xs, mode)
        lines.append((MARKER, xs, mode, result, error))
    return lines


def add4_line(fields):
    marker, xs, mode, result, error = fields
    return '%x%08x%08x%08x%08x%x%08x%x' % (marker, xs[3], xs[2], xs[1], xs[0], mode, result, error)


# ---------------------------------------------------------------- pivot vectors

def pivot_expected(op, operand):
    if op == 1:
        result, error = fp32.recip(operand)
        return result, 1, error, 0
    if op == 2:
        result, error = fp32.sqrt(operand)
        return result, 1, 0, error
    return 0, 0, 0, 0


def pivot_vectors(rng, count):
    directed_set = [ZERO, NEG_ZERO, 0x00000001, 0x807FFFFF, ONE, NEG_ONE, 0x40000000,
                    0x40800000, 0x40400000, MAX_NORMAL, MIN_NORMAL, 0x80800000,
                    POS_INF, NEG_INF, QNAN, SNAN, 0x7F000000, 0x7F000001, 0x7E800000,
                    0x7E800001, 0x7EFFFFFF, 0x00FFFFFF, 0x3F800001, 0x3F7FFFFF]
    vectors = []
    for operand in directed_set:
        for op in (1, 2, 0):
            vectors.append((op, operand))

    target = len(vectors) + 2 * count
    recip_count = 0
    sqrt_count = 0
    while len(vectors) < target:
        if rng.random() < 0.04:
            vectors.append((0, rng.getrandbits(32)))
            continue
        if recip_count <= sqrt_count:
            op = 1
            recip_count += 1
        else:
            op = 2
            sqrt_count += 1
        if rng.random() < 0.03:
            operand = odd_word(rng)
        else:
            sign = rng.getrandbits(1) if op == 1 or rng.random() < 0.03 else 0
            operand = make_word(rng, rng.randint(1, 254), sign)
        vectors.append((op, operand))

    lines = []
    for op, operand in vectors:
        result, valid, error_recip, error_sqrt = pivot_expected(op, operand)
        lines.append((MARKER, op, operand, result, valid, error_recip, error_sqrt))
    return lines


def pivot_line(fields):
    marker, op, operand, result, valid, error_recip, error_sqrt = fields
    return '%x%x%08x%08x%x%x%x' % (marker, op, operand, result, valid, error_recip, error_sqrt)


# ---------------------------------------------------------------- output

UNITS = {
    'fma': (fma_vectors, fma_line),
    'add4': (add4_vectors, add4_line),
    'pivot': (pivot_vectors, pivot_line),
}


def main():
    parser = argparse.ArgumentParser(description='Write FP32 unit test vectors.')
    parser.add_argument('outdir')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=24000,
                        help='random vectors per unit, and per operation for the pivot unit')
    parser.add_argument('--corrupt', type=int, default=None, metavar='LINE',
                        help='flip the expected result of one line in every file')
    args = parser.parse_args()

    os.makedirs(args.outdir, exist_ok=True)
    for name, (build, format_line) in UNITS.items():
        rng = random.Random('%s-%d' % (name, args.seed))
        lines = [format_line(fields) for fields in build(rng, args.count)]
        if args.corrupt is not None:
            line = lines[args.corrupt]
            # the expected result sits just before the trailing flag nibbles
            flags = {'fma': 1, 'add4': 1, 'pivot': 3}[name]
            position = len(line) - flags - 1
            lines[args.corrupt] = line[:position] + '%x' % (int(line[position], 16) ^ 1) + line[position + 1:]
        path = os.path.join(args.outdir, name + '.hex')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        print('%s: %d vectors' % (path, len(lines)))


if __name__ == '__main__':
    main()
