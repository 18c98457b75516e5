# ============================================================================
# fp32.py
# Bit-exact model of the FP32 arithmetic units
# ============================================================================

import math
import struct

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_ZERO = 0x80000000
POS_ZERO = 0x00000000
ERROR = (QNAN, 1)


# ---------------------------------------------------------------- helpers

def to_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def from_bits(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def is_special(x):
    return exponent_of(x) == 0xFF


def is_nan(x):
    return exponent_of(x) == 0xFF and (x & 0x7FFFFF) != 0


def flush(x):
    if exponent_of(x) == 0:
        return x & 0x80000000
    return x


def is_zero(x):
    return exponent_of(x) == 0


def significand_of(x):
    """24-bit significand of a normal word, hidden bit included."""
    return (x & 0x7FFFFF) | 0x800000


def order_key(x):
    """Integer key of a flushed non-NaN word in the IEEE total order."""
    magnitude = x & 0x7FFFFFFF
    if sign_of(x):
        return -magnitude - 1
    return magnitude


# ---------------------------------------------------------------- rounding

def round_pack(sign, numerator, denominator=1, scale=0):
    """Round sign x numerator / denominator x 2^scale (nonzero) to a word.

    Rounds once to 24 bits, nearest even, with an unbounded exponent, then
    flushes a biased exponent below 1 to a signed zero and reports a biased
    exponent above 254 as an error.
    """
    assert numerator > 0 and denominator > 0

    # 2^23 <= numerator / denominator x 2^-shift < 2^24
    shift = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if shift >= 0:
            top, bottom = numerator, denominator << shift
        else:
            top, bottom = numerator << -shift, denominator
        if top < (bottom << 23):
            shift -= 1
        elif top >= (bottom << 24):
            shift += 1
        else:
            break

    mantissa, remainder = divmod(top, bottom)
    twice = 2 * remainder
    if twice > bottom or (twice == bottom and (mantissa & 1)):
        mantissa += 1
        if mantissa == 1 << 24:
            mantissa >>= 1
            shift += 1

    biased = shift + scale + 150
    if biased > 254:
        return ERROR
    if biased < 1:
        return (sign << 31, 0)
    return ((sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF), 0)


def round_signed(total, scale):
    """Round the signed integer total x 2^scale; a zero total gives +0.0."""
    if total == 0:
        return (POS_ZERO, 0)
    return round_pack(1 if total < 0 else 0, abs(total), 1, scale)


# ---------------------------------------------------------------- PE operations

def fma(a, b, c, neg):
    if is_special(a) or is_special(b) or is_special(c):
        return ERROR
    a, b, c = flush(a), flush(b), flush(c)

    product_sign = sign_of(a) ^ sign_of(b) ^ (neg & 1)
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        if product_sign and sign_of(c):
            return (NEG_ZERO, 0)
        return (POS_ZERO, 0)

    # exact sum on a common scale of 2^-300
    total = 0
    if not product_zero:
        magnitude = significand_of(a) * significand_of(b)
        magnitude <<= exponent_of(a) + exponent_of(b)
        total += -magnitude if product_sign else magnitude
    if not is_zero(c):
        magnitude = significand_of(c) << (exponent_of(c) + 150)
        total += -magnitude if sign_of(c) else magnitude
    return round_signed(total, -300)


def fmin(b, c):
    if is_nan(b) or is_nan(c):
        return ERROR
    b, c = flush(b), flush(c)
    if order_key(b) < order_key(c):
        return (b, 0)
    return (c, 0)


def below_zero(a):
    return sign_of(a) == 1 and not is_zero(a)


def cmin(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return ERROR
    if below_zero(a):
        return fmin(b, c)
    return (flush(c), 0)


# ---------------------------------------------------------------- reduction

def add4(xs):
    assert len(xs) == 4
    return exact_sum(xs)


def add8(xs):
    assert len(xs) == 8
    return exact_sum(xs)


def exact_sum(xs):
    """The multi-input sum of datapath section 3.5: alignment to the largest
    exponent with shifted-out bits dropped, an exact sum, one rounding."""
    if any(is_special(x) for x in xs):
        return ERROR
    xs = [flush(x) for x in xs]

    nonzero = [x for x in xs if not is_zero(x)]
    if not nonzero:
        if all(sign_of(x) for x in xs):
            return (NEG_ZERO, 0)
        return (POS_ZERO, 0)

    largest = max(exponent_of(x) for x in nonzero)
    total = 0
    for x in nonzero:
        aligned = (significand_of(x) << 26) >> (largest - exponent_of(x))
        total += -aligned if sign_of(x) else aligned
    return round_signed(total, largest - 176)


def min4(xs):
    assert len(xs) == 4
    return least(xs)


def min8(xs):
    assert len(xs) == 8
    return least(xs)


def least(xs):
    if any(is_nan(x) for x in xs):
        return ERROR
    xs = [flush(x) for x in xs]
    best = xs[0]
    for x in xs[1:]:
        if order_key(x) < order_key(best):
            best = x
    return (best, 0)


# ---------------------------------------------------------------- pivot

def recip(x):
    if is_special(x):
        return ERROR
    x = flush(x)
    if is_zero(x):
        return ERROR
    # 1 / (m x 2^(e-150)) = 2^(150-e) / m
    return round_pack(sign_of(x), 1, significand_of(x), 150 - exponent_of(x))


def sqrt(x):
    if is_special(x):
        return ERROR
    x = flush(x)
    if is_zero(x) or sign_of(x):
        return ERROR

    # make the exponent even, then widen far past the rounding point
    significand = significand_of(x)
    power = exponent_of(x) - 150
    if power & 1:
        significand <<= 1
        power -= 1
    widened = significand << 100
    root = math.isqrt(widened)
    if root * root == widened:
        return round_pack(0, root, 1, power // 2 - 50)

    # an odd half below the truncated root stands for the nonzero rest
    return round_pack(0, 2 * root + 1, 2, power // 2 - 50)


# ---------------------------------------------------------------- self-check

def _check():
    from fractions import Fraction
    import random

    def exact(bits):
        bits = flush(bits)
        if is_zero(bits):
            return Fraction(0)
        value = Fraction(significand_of(bits)) * Fraction(2) ** (exponent_of(bits) - 150)
        return -value if sign_of(bits) else value

    def nearest(value):
        """Reference rounding of a nonzero Fraction, normal range only."""
        sign = 1 if value < 0 else 0
        value = abs(value)
        power = math.floor(math.log2(value))
        while Fraction(2) ** power > value:
            power -= 1
        while Fraction(2) ** (power + 1) <= value:
            power += 1
        scaled = value / Fraction(2) ** (power - 23)
        whole = math.floor(scaled)
        rest = scaled - whole
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
            whole += 1
        if whole == 1 << 24:
            whole >>= 1
            power += 1
        biased = power + 127
        if biased > 254:
            return ERROR
        if biased < 1:
            return (sign << 31, 0)
        return ((sign << 31) | (biased << 23) | (whole & 0x7FFFFF), 0)

    one = to_bits(1.0)
    cases = [
        (fma(one, one, one, 0), (to_bits(2.0), 0)),
        (fma(one, one, one, 1), (POS_ZERO, 0)),
        (fma(NEG_ZERO, one, NEG_ZERO, 0), (NEG_ZERO, 0)),
        (fma(POS_ZERO, one, NEG_ZERO, 1), (NEG_ZERO, 0)),
        (fma(POS_ZERO, one, NEG_ZERO, 0), (POS_ZERO, 0)),
        (fma(0x00000001, one, NEG_ZERO, 0), (POS_ZERO, 0)),
        (fma(0x7F7FFFFF, to_bits(2.0), 0, 0), ERROR),
        (fma(POS_INF, 0, 0, 0), ERROR),
        (fma(0x00800000, to_bits(0.5), 0, 0), (POS_ZERO, 0)),
        (fma(0x80800000, to_bits(0.5), 0, 0), (NEG_ZERO, 0)),
        (fma(0x3F800001, 0x3F800001, 0xBF800000, 0), (0x34800000, 0)),
        (fma(0x3F800001, 0x3F800003, 0xBF800000, 0), (0x35000001, 0)),
        (add4([to_bits(2.0 ** 60), to_bits(-2.0 ** 60), one, 0]), (POS_ZERO, 0)),
        (add4([NEG_ZERO] * 4), (NEG_ZERO, 0)),
        (add4([NEG_ZERO, NEG_ZERO, NEG_ZERO, 0x80000001]), (NEG_ZERO, 0)),
        (add4([NEG_ZERO, NEG_ZERO, NEG_ZERO, POS_ZERO]), (POS_ZERO, 0)),
        (add4([one, 0, 0, 0]), (one, 0)),
        (add4([one, 0x33800000, 0, 0]), (one, 0)),
        (add4([one, 0x33800001, 0, 0]), (0x3F800001, 0)),
        (add4([one, POS_INF, 0, 0]), ERROR),
        (add4([0x7F7FFFFF, 0x7F7FFFFF, 0, 0]), ERROR),
        (min4([POS_INF, 0xFF800000, 0, 0]), (0xFF800000, 0)),
        (min4([POS_ZERO, NEG_ZERO, 0, 0]), (NEG_ZERO, 0)),
        (min4([0x80000005, POS_ZERO, 0, 0]), (NEG_ZERO, 0)),
        (min4([one, QNAN, 0, 0]), ERROR),
        (fmin(POS_ZERO, POS_ZERO), (POS_ZERO, 0)),
        (fmin(POS_INF, one), (one, 0)),
        (fmin(NEG_ZERO, POS_ZERO), (NEG_ZERO, 0)),
        (cmin(to_bits(-1.0), NEG_ZERO, one), (NEG_ZERO, 0)),
        (cmin(0x80000001, NEG_ZERO, one), (one, 0)),
        (cmin(to_bits(1.0), NEG_ZERO, one), (one, 0)),
        (cmin(0xFF800000, NEG_ZERO, POS_INF), (NEG_ZERO, 0)),
        (recip(to_bits(3.0)), (0x3EAAAAAB, 0)),
        (recip(to_bits(-4.0)), (to_bits(-0.25), 0)),
        (recip(0x00000007), ERROR),
        (recip(to_bits(2.0 ** 127)), (POS_ZERO, 0)),
        (recip(to_bits(2.0 ** 126)), (0x00800000, 0)),
        (recip(to_bits(-2.0 ** 127)), (NEG_ZERO, 0)),
        (sqrt(to_bits(2.0)), (0x3FB504F3, 0)),
        (sqrt(to_bits(4.0)), (to_bits(2.0), 0)),
        (sqrt(to_bits(-4.0)), ERROR),
        (sqrt(NEG_ZERO), ERROR),
        (sqrt(0x00000001), ERROR),
        (sqrt(POS_INF), ERROR),
    ]
    failures = 0
    for index, (got, want) in enumerate(cases):
        if got != want:
            failures += 1
            print('directed %d: got %08x/%d want %08x/%d' % (index, got[0], got[1], want[0], want[1]))

    generator = random.Random(1)

    def word(low=100, high=154):
        return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)

    for _ in range(3000):
        a, b, c = word(), word(), word(90, 160)
        neg = generator.getrandbits(1)
        value = (-1) ** neg * exact(a) * exact(b) + exact(c)
        want = nearest(value) if value != 0 else (POS_ZERO, 0)
        if fma(a, b, c, neg) != want:
            failures += 1
            print('fma %08x %08x %08x %d' % (a, b, c, neg))

        x = word(1, 254)
        if recip(x) != nearest(1 / exact(x)):
            failures += 1
            print('recip %08x' % x)

        x = word(1, 254) & 0x7FFFFFFF
        got = sqrt(x)
        root = exact(got[0])
        lower = (root + exact(got[0] - 1)) ** 2 / 4
        upper = (root + exact(got[0] + 1)) ** 2 / 4
        # the true root must lie between the midpoints to both neighbours
        if got[1] or not lower <= exact(x) <= upper:
            failures += 1
            print('sqrt %08x' % x)

        xs = [word(120, 130) for _ in range(4)]
        value = sum(exact(x) for x in xs)
        want = nearest(value) if value != 0 else (POS_ZERO, 0)
        if add4(xs) != want:
            failures += 1
            print('add4 %s' % ' '.join('%08x' % x for x in xs))

    print('fp32 self-check: %d passed, %d failed' % (len(cases) + 4 * 3000 - failures, failures))
    return failures


if __name__ == '__main__':
    raise SystemExit(1 if _check() else 0)
