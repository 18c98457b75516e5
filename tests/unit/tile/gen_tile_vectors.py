#!/usr/bin/env python3
# ============================================================================
# gen_tile_vectors.py
# Command streams and expected outputs for tb_tile
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import fp32  # noqa: E402

DEFAULT_OUTPUT = os.path.join(HERE, 'tile_vectors.hex')

MARKER = 0xA
END_MARKER = 0xE
TESTS = {'regfile': 1, 'arith': 2, 'stream': 3}

LANES = 2
WORDS = 64
WRITE_DELAY = 6          # commands launched from T+6 on read the write of T
SETTLE = 8               # idle cycles after a reset before the next command

FMA, MIN, CMIN, RSVD = 0, 1, 2, 3
CSEL_RF, CSEL_ZERO, CSEL_OTHER, CSEL_ZERO_ALT = 0, 1, 2, 3
EXACT, WHOLE_OR_GONE = 0, 1

ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000

# line fields, most significant first, in bits
FIELDS = [
    ('marker', 4), ('test', 4), ('reset', 4), ('valid', 4), ('op', 4), ('flags', 4),
    ('csel', 4), ('a', 8), ('b', 8), ('c', 8), ('d', 8), ('wrps', 4), ('en', 4),
    ('bc0', 32), ('bc1', 32), ('mode', 4), ('want', 4), ('word0', 32), ('word1', 32),
    ('gap', 8), ('tag', 16),
]


# ---------------------------------------------------------------- words

def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def exponent_of(x):
    return (x >> 23) & 0xFF


def normal_word(rng, low, high, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return word(sign, rng.randint(low, high), fraction(rng))


def fraction(rng):
    kind = rng.random()
    if kind < 0.7:
        return rng.getrandbits(23)
    if kind < 0.8:
        return 0
    if kind < 0.9:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    return 1 << rng.randrange(23)


def special_word(rng):
    sign = rng.getrandbits(1) << 31
    return rng.choice([
        sign,
        sign | rng.randrange(1, 1 << 23),
        sign | POS_INF,
        sign | POS_INF | rng.randrange(1, 1 << 23),
    ])


# ---------------------------------------------------------------- tile model

class Command:
    def __init__(self, op=FMA, neg=0, asel=0, bsel=0, csel=CSEL_RF, a=0, b=0, c=0, d=0,
                 wr=0, ps=1, en=3, bc=(NEG_ZERO, NEG_ZERO), valid=1):
        self.valid = valid
        self.op = op
        self.neg = neg
        self.asel = asel
        self.bsel = bsel
        self.csel = csel
        self.a = a
        self.b = b
        self.c = c
        self.d = d
        self.wr = wr
        self.ps = ps
        self.en = en
        self.bc = list(bc)


class Tile:
    """Register files and output rules of the Datapath section, one line a command."""

    def __init__(self, test):
        self.test = test
        self.cycle = 0
        self.lines = []
        self.rf = [[None] * WORDS for _ in range(LANES)]
        self.writes = []
        self.tag = 0

    def settle_writes(self, cycle):
        keep = []
        for due, lane, addr, value in self.writes:
            if due <= cycle:
                self.rf[lane][addr] = value
            else:
                keep.append((due, lane, addr, value))
        self.writes = keep

    def visible(self, lane, addr):
        self.settle_writes(self.cycle)
        return self.rf[lane][addr]

    def ready(self, lane, addr):
        return self.visible(lane, addr) is not None

    def reads(self, command):
        """Register-file reads that an enabled lane's operands depend on."""
        needed = []
        if command.op != MIN and not command.asel:
            needed.append(command.a)
        if not command.bsel:
            needed.append(command.b)
        if command.csel == CSEL_RF:
            needed.append(command.c)
        return needed

    def operands(self, command, lane):
        def read(addr):
            value = self.rf[lane][addr]
            if value is None:
                raise RuntimeError('test %d cycle %d: lane %d reads r%d before it is written'
                                   % (self.test, self.cycle, lane, addr))
            return value

        a = ONE if command.asel else (read(command.a) if command.op != MIN else None)
        b = command.bc[lane] if command.bsel else read(command.b)
        if command.csel == CSEL_RF:
            c = read(command.c)
        elif command.csel == CSEL_OTHER:
            c = command.bc[1 - lane]
        else:
            c = NEG_ZERO
        return a, b, c

    def evaluate(self, command, lane):
        a, b, c = self.operands(command, lane)
        if command.op == MIN:
            return fp32.fmin(b, c)
        if command.op == CMIN:
            return fp32.cmin(a, b, c)
        return fp32.fma(a, b, c, command.neg)

    def issue(self, command, gap=0, reset=0):
        self.settle_writes(self.cycle)
        words = []
        errors = 0
        for lane in range(LANES):
            enabled = command.valid and (command.en >> lane) & 1
            if enabled:
                value, error = self.evaluate(command, lane)
                errors |= error << lane
                if command.wr:
                    self.writes.append((self.cycle + WRITE_DELAY, lane, command.d, value))
            else:
                value = fp32.POS_INF if command.op in (MIN, CMIN) else NEG_ZERO
            words.append(value)
        want_valid = command.valid & command.ps
        if not command.valid:
            errors = 0
        self.tag += 1
        self.lines.append({
            'marker': MARKER, 'test': self.test, 'reset': reset, 'valid': command.valid,
            'op': command.op, 'flags': (command.neg << 2) | (command.asel << 1) | command.bsel,
            'csel': command.csel, 'a': command.a, 'b': command.b, 'c': command.c,
            'd': command.d, 'wrps': (command.wr << 1) | command.ps, 'en': command.en,
            'bc0': command.bc[0], 'bc1': command.bc[1], 'mode': EXACT,
            'want': (want_valid << 2) | errors, 'word0': words[0], 'word1': words[1],
            'gap': gap, 'tag': self.tag, 'cycle': self.cycle,
        })
        self.cycle += 1 + gap
        return words, errors

    def idle(self, cycles):
        """Idle cycles follow the last line; the bench fills them with invalid commands."""
        while cycles > 0:
            if not self.lines:
                self.issue(Command(valid=0, wr=0, en=0))
                cycles -= 1
                continue
            step = min(cycles, 255 - self.lines[-1]['gap'])
            if step == 0:
                self.issue(Command(valid=0, wr=0, en=0))
                cycles -= 1
                continue
            self.lines[-1]['gap'] += step
            self.cycle += step
            cycles -= step

    def wait_for(self, lane_addrs):
        """Idle until every listed register holds a defined word."""
        for _ in range(WRITE_DELAY + 1):
            if all(self.ready(lane, addr) for lane, addr in lane_addrs):
                return
            self.idle(1)
        raise RuntimeError('test %d: registers never written: %s' % (self.test, lane_addrs))

    def reset(self, cycles):
        """rst_n low for some cycles. A command in flight may finish or vanish,
        and the register files are undefined afterwards."""
        start = self.cycle
        for _ in range(cycles):
            self.issue(Command(valid=0, wr=0, en=0), reset=1)
        for line in self.lines:
            if line['valid'] and start - 6 <= line['cycle'] < start:
                line['mode'] = WHOLE_OR_GONE
        self.writes = []
        self.rf = [[None] * WORDS for _ in range(LANES)]
        self.idle(SETTLE)

    def load(self, addr, words, en=3, ps=0):
        """RF[d] = +1.0 x bc[l] + (-0.0), which stores the flushed word."""
        return self.issue(Command(asel=1, bsel=1, csel=CSEL_ZERO, d=addr, wr=1, ps=ps, en=en,
                                  bc=words))


# ---------------------------------------------------------------- register file

def regfile_test(rng):
    tile = Tile(TESTS['regfile'])
    tile.idle(2)

    def distinct_words(count, taken):
        words = []
        while len(words) < count:
            w = normal_word(rng, 118, 136)
            if w not in taken:
                taken.add(w)
                words.append(w)
        return words

    def fill(words, order, en=3, invalid_every=0):
        for index, addr in enumerate(order):
            tile.load(addr, (words[0][addr], words[1][addr]), en=en, ps=1)
            if invalid_every and index % invalid_every == 0:
                # an invalid command with every write field set changes nothing
                tile.issue(Command(valid=0, wr=1, ps=1, en=3, d=rng.choice(order),
                                   a=rng.randrange(WORDS), b=rng.randrange(WORDS),
                                   c=rng.randrange(WORDS), asel=1, bsel=1, csel=CSEL_ZERO,
                                   bc=(normal_word(rng, 118, 136), normal_word(rng, 118, 136))))

    def everything():
        return [(lane, addr) for lane in range(LANES) for addr in range(WORDS)]

    def read_ports(order):
        # one port at a time
        for addr in order:
            tile.issue(Command(asel=0, a=addr, bsel=1, b=addr ^ 1, csel=CSEL_ZERO, c=addr ^ 2,
                               bc=(ONE, ONE)))
        for addr in order:
            tile.issue(Command(asel=1, a=addr ^ 3, bsel=0, b=addr, csel=CSEL_ZERO_ALT,
                               c=addr ^ 1))
        for addr in order:
            tile.issue(Command(asel=1, a=addr ^ 2, bsel=1, b=addr ^ 3, csel=CSEL_RF, c=addr,
                               bc=(ZERO, ZERO)))
        for addr in order:
            tile.issue(Command(op=MIN, a=addr ^ 5, bsel=1, b=addr ^ 7, csel=CSEL_RF, c=addr,
                               bc=(POS_INF, POS_INF)))

    def three_ports(rounds):
        for _ in range(rounds):
            first = list(range(WORDS))
            second = list(range(WORDS))
            while True:
                rng.shuffle(first)
                rng.shuffle(second)
                if all(len({i, first[i], second[i]}) == 3 for i in range(WORDS)):
                    break
            for i in range(WORDS):
                op = rng.choice([FMA, FMA, CMIN])
                tile.issue(Command(op=op, neg=rng.getrandbits(1), a=i, b=first[i],
                                   c=second[i]))

    taken = set()
    contents = [distinct_words(WORDS, taken), distinct_words(WORDS, taken)]
    order = list(range(WORDS))
    rng.shuffle(order)
    fill(contents, order)
    tile.wait_for(everything())
    read_ports(list(range(WORDS)))
    three_ports(2)

    # second contents, with invalid commands in between
    contents = [distinct_words(WORDS, taken), distinct_words(WORDS, taken)]
    rng.shuffle(order)
    fill(contents, order, invalid_every=3)
    tile.wait_for(everything())
    shuffled = list(range(WORDS))
    rng.shuffle(shuffled)
    read_ports(shuffled)

    # a write with one lane enabled leaves the other lane's word
    contents = [distinct_words(WORDS, taken), distinct_words(WORDS, taken)]
    for addr in range(WORDS):
        tile.load(addr, (contents[0][addr], contents[1][addr]), en=1 + (addr & 1), ps=1)
    tile.idle(WRITE_DELAY)
    read_ports(list(range(WORDS - 1, -1, -1)))

    # the same address written twice in a row, then read at distances 5 and 6
    for addr in rng.sample(range(WORDS), 16):
        first = (normal_word(rng, 118, 136), normal_word(rng, 118, 136))
        second = (normal_word(rng, 118, 136), normal_word(rng, 118, 136))
        tile.load(addr, first)
        tile.load(addr, second)
        tile.idle(3)
        tile.issue(Command(asel=1, b=addr, csel=CSEL_ZERO))
        tile.issue(Command(asel=1, b=addr, csel=CSEL_ZERO))
        tile.issue(Command(asel=1, a=addr, bsel=1, c=addr, bc=(ZERO, ZERO)))

    tile.idle(8)
    return tile


# ---------------------------------------------------------------- arithmetic vectors

def cancellation(rng, neg, length, negative_rest):
    """a x b + c whose exact sum keeps a rest of the given bit length, on the
    product's scale, after c removes the product's leading bits."""
    for _ in range(100000):
        rest = rng.randrange(1 << (length - 1), 1 << length)
        if negative_rest:
            rest = -rest
        mb = rng.randrange(1 << 23, 1 << 24) | 1
        ma = ((rest % (1 << 24)) * pow(mb, -1, 1 << 24)) % (1 << 24)
        if ma < (1 << 23):
            continue
        product = ma * mb
        remainder = product - rest
        if remainder <= 0:
            continue
        scale = remainder.bit_length() - 24
        if scale < 0 or remainder % (1 << scale):
            continue
        mc = remainder >> scale
        ea = rng.randint(110, 140)
        eb = rng.randint(110, 140)
        ec = scale + ea + eb - 150
        if not 1 <= ec <= 254:
            continue
        sa = rng.getrandbits(1)
        sb = rng.getrandbits(1)
        product_sign = sa ^ sb ^ neg
        a = word(sa, ea, ma)
        b = word(sb, eb, mb)
        c = word(1 - product_sign, ec, mc)
        result, error = fp32.fma(a, b, c, neg)
        assert not error and exponent_of(result) in (ea + eb + length - 174, ea + eb + length - 173)
        return a, b, c
    raise RuntimeError('no cancellation vector of length %d' % length)


def product_operands(rng, product_exponent):
    """a and b whose product has roughly the given biased exponent."""
    total = product_exponent + 127
    low = max(1, total - 254)
    high = min(254, total - 1)
    ea = rng.randint(low, high)
    return normal_word(rng, ea, ea), normal_word(rng, total - ea, total - ea)


def tie_operands(rng, product_exponent):
    """a and b whose exact product lies halfway between two FP32 words: a
    product of n bits is a tie when it has exactly n - 25 trailing zeros."""
    while True:
        zeros = rng.choice([22, 23])
        split = rng.randint(0, zeros)
        ma = (rng.randrange(1 << (23 - split), 1 << (24 - split)) | 1) << split
        mb = (rng.randrange(1 << (23 - zeros + split), 1 << (24 - zeros + split)) | 1) << (zeros - split)
        if (ma * mb).bit_length() != zeros + 25:
            continue
        a, b = product_operands(rng, product_exponent)
        return word(a >> 31, exponent_of(a), ma), word(b >> 31, exponent_of(b), mb)


def fma_classes(rng):
    """Per class, a function of (rng, neg) that returns one lane's (a, b, c)."""
    classes = []

    # every depth of cancellation, so the sum's leading one falls on every
    # position from the product's last bit up
    for length in range(1, 48):
        for negative_rest in (0, 1):
            classes.append(('cancel %d%s' % (length, '-' if negative_rest else '+'),
                            lambda rng, neg, n=length, s=negative_rest: cancellation(rng, neg, n, s)))

    # c above the product, up to far beyond the alignment window
    for distance in range(-2, 44):
        def above(rng, neg, distance=distance):
            product_exponent = rng.randint(60, 180)
            a, b = product_operands(rng, product_exponent)
            c = normal_word(rng, product_exponent + distance, product_exponent + distance)
            return a, b, c
        classes.append(('c above %d' % distance, above))

    # c far below or far above the product, where the alignment saturates.
    # Every gap from 101 to 151 and from 229 to 253 is taken, because there a
    # shift count that wrapped at 128 would bring c back into the sum.
    gaps = (list(range(28, 101, 4)) + list(range(101, 152)) + list(range(152, 229, 4))
            + list(range(229, 254)) + list(range(-253, -27, 4)))
    for gap in gaps:
        def aligned(rng, neg, gap=gap):
            if gap > 0:
                product_exponent = rng.randint(gap + 1, 254)
                c_exponent = product_exponent - gap
            else:
                c_exponent = rng.randint(1 - gap, 254)
                product_exponent = c_exponent + gap
            if gap > 0 and rng.random() < 0.3:
                a, b = tie_operands(rng, product_exponent)
            else:
                a, b = product_operands(rng, product_exponent)
            return a, b, normal_word(rng, c_exponent, c_exponent)
        classes.append(('gap %d' % gap, aligned))

    # smallest normal numbers as operands
    for exponent in list(range(100, 160, 3)) + [1, 2, 126, 127, 128, 253, 254]:
        def smallest_a(rng, neg, exponent=exponent):
            a = normal_word(rng, 1, 1)
            b = normal_word(rng, exponent, exponent)
            kind = rng.random()
            if kind < 0.3:
                c = rng.choice([ZERO, NEG_ZERO])
            elif kind < 0.7:
                product_exponent = max(1, min(254, exponent - 126))
                c = normal_word(rng, product_exponent, product_exponent)
            else:
                c = normal_word(rng, 1, 3)
            return a, b, c
        classes.append(('a normal %d' % exponent, smallest_a))
    for _ in range(12):
        def smallest_bc(rng, neg):
            a = normal_word(rng, 120, 135)
            b = normal_word(rng, 1, 2)
            c = normal_word(rng, 1, 2)
            return a, b, c
        classes.append(('b c normal 1', smallest_bc))

    # rounding near ties, flush and overflow
    for _ in range(50):
        def near_tie(rng, neg):
            product_exponent = rng.randint(40, 200)
            a, b = tie_operands(rng, product_exponent)
            c_exponent = max(1, product_exponent - rng.randint(24, 60))
            return a, b, normal_word(rng, c_exponent, c_exponent)
        classes.append(('tie', near_tie))
    for target in (-1, 0, 1, 2, 3, 252, 253, 254, 255):
        def edge(rng, neg, target=target):
            a, b = product_operands(rng, target)
            c = ZERO if rng.random() < 0.5 else normal_word(rng, 1, 3)
            return a, b, c
        classes.append(('edge %d' % target, edge))
    for _ in range(40):
        def anywhere(rng, neg):
            product_exponent = rng.randint(1, 254)
            a, b = product_operands(rng, product_exponent)
            c_exponent = max(1, min(254, product_exponent + rng.randint(-30, 30)))
            return a, b, normal_word(rng, c_exponent, c_exponent)
        classes.append(('random', anywhere))
    return classes


ORDER_WORDS = [NEG_INF, 0xFF7FFFFF, 0xBFC00000, 0x80800000, 0x80000003, NEG_ZERO, ZERO,
               0x00000005, MIN_NORMAL, ONE, 0x3FC00000, MAX_NORMAL, POS_INF, QNAN, 0xFFC00001]

LOADABLE_A = [0xBFC00000, 0x80800000, 0x80800001, NEG_ZERO, ZERO, MIN_NORMAL, ONE, 0xC2C80000]


def arith_test(rng):
    tile = Tile(TESTS['arith'])
    tile.idle(2)

    def run_batch(batch):
        """batch: list of (command, lane words for each RF operand {'a','b','c'})."""
        addresses = list(range(WORDS))
        rng.shuffle(addresses)
        placed = []
        for command, operands in batch:
            for name in sorted(operands):
                addr = addresses.pop()
                setattr(command, name, addr)
                tile.load(addr, operands[name], ps=int(rng.random() < 0.2))
            # a result goes back only over its own A, which no other command reads
            if command.wr and 'a' in operands:
                command.d = command.a
            else:
                command.wr = 0
            placed.append(command)
        for command in placed:
            tile.wait_for([(lane, addr) for lane in range(LANES) for addr in tile.reads(command)])
            en = command.en
            if rng.random() < 0.08:
                # first with one or no lane, then again with both
                command.en = rng.choice([0, 1, 2])
                tile.issue(command)
                command.en = en
            tile.issue(command)
            if rng.random() < 0.05:
                tile.idle(rng.randint(1, 4))

    def flush(batch):
        while batch:
            chunk = []
            used = 0
            while batch and used + len(batch[0][1]) <= WORDS:
                used += len(batch[0][1])
                chunk.append(batch.pop(0))
            run_batch(chunk)

    # fused multiply-add classes, both lanes on one class
    batch = []
    for name, make in fma_classes(rng):
        for _ in range(2 if name.startswith(('cancel', 'c above', 'a normal')) else 1):
            neg = rng.getrandbits(1)
            vectors = [make(rng, neg) for _ in range(LANES)]
            route = rng.random()
            command = Command(op=FMA if rng.random() < 0.9 else RSVD, neg=neg)
            operands = {'a': tuple(v[0] for v in vectors)}
            if route < 0.5:
                operands['b'] = tuple(v[1] for v in vectors)
                operands['c'] = tuple(v[2] for v in vectors)
            elif route < 0.8:
                command.bsel = 1
                command.bc = [v[1] for v in vectors]
                operands['c'] = tuple(v[2] for v in vectors)
            else:
                # C from the other lane's broadcast word, B from the register file
                command.csel = CSEL_OTHER
                command.bc = [vectors[1][2], vectors[0][2]]
                operands['b'] = tuple(v[1] for v in vectors)
            command.wr = int(rng.random() < 0.3)
            batch.append((command, operands))
    flush(batch)

    # MIN over every ordered pair of the order's words, lane 1 with the pair swapped
    batch = []
    for b in ORDER_WORDS:
        for c in ORDER_WORDS:
            command = Command(op=MIN, bsel=1, csel=CSEL_OTHER, bc=[b, c])
            batch.append((command, {}))
    # MIN and CMIN with C from the register file
    stored = [w for w in ORDER_WORDS if w not in (POS_INF, NEG_INF)]
    for b in ORDER_WORDS:
        for c in stored:
            other_b = rng.choice(ORDER_WORDS)
            other_c = rng.choice(stored)
            command = Command(op=MIN, bsel=1, bc=[b, other_b])
            batch.append((command, {'c': (c, other_c)}))
    for a in LOADABLE_A + [0x7F800001]:
        for b in ORDER_WORDS:
            c = rng.choice(stored)
            other = (rng.choice(LOADABLE_A), rng.choice(ORDER_WORDS), rng.choice(stored))
            command = Command(op=CMIN, bsel=1, bc=[b, other[1]])
            batch.append((command, {'a': (a, other[0]), 'c': (c, other[2])}))
    for b in ORDER_WORDS:
        for c in ORDER_WORDS:
            command = Command(op=CMIN, asel=rng.getrandbits(1), bsel=1, csel=CSEL_OTHER,
                              bc=[b, c])
            operands = {} if command.asel else {'a': (rng.choice(LOADABLE_A),
                                                      rng.choice(LOADABLE_A))}
            batch.append((command, operands))
    rng.shuffle(batch)
    flush(batch)

    # exceptions in each operand, in one lane or both
    batch = []
    for _ in range(120):
        def pick():
            return special_word(rng) if rng.random() < 0.4 else normal_word(rng, 110, 140)

        op = rng.choice([FMA, FMA, RSVD, MIN, CMIN])
        a = tuple(rng.choice([POS_INF, QNAN]) if rng.random() < 0.15 else normal_word(rng, 110, 140)
                  for _ in range(LANES))
        if rng.random() < 0.5:
            # C of each lane is the other lane's broadcast word
            command = Command(op=op, neg=rng.getrandbits(1), bsel=1, csel=CSEL_OTHER,
                              bc=[pick(), pick()])
            operands = {'a': a}
        else:
            command = Command(op=op, neg=rng.getrandbits(1), bsel=1, bc=[pick(), pick()])
            operands = {'a': a, 'c': (pick(), pick())}
        batch.append((command, operands))
    flush(batch)

    tile.idle(8)
    return tile


# ---------------------------------------------------------------- random stream

def stream_test(rng, cycles=2000, resets=4):
    tile = Tile(TESTS['stream'])
    tile.idle(2)
    pool = [normal_word(rng, 112, 142) for _ in range(256)]

    def bc_word():
        if rng.random() < 0.06:
            return special_word(rng)
        if rng.random() < 0.05:
            return rng.choice([ZERO, NEG_ZERO, ONE])
        return rng.choice(pool)

    def reload():
        order = list(range(WORDS))
        rng.shuffle(order)
        for addr in order:
            tile.load(addr, (rng.choice(pool), rng.choice(pool)), ps=rng.getrandbits(1))

    def random_command(recent):
        if rng.random() < 0.12:
            return Command(valid=0, op=rng.randrange(4), wr=rng.getrandbits(1),
                           ps=rng.getrandbits(1), en=rng.randrange(4), d=rng.randrange(WORDS),
                           a=rng.randrange(WORDS), b=rng.randrange(WORDS),
                           c=rng.randrange(WORDS), bc=(bc_word(), bc_word()))
        if rng.random() < 0.1:
            return Command(asel=1, bsel=1, csel=CSEL_ZERO, d=rng.randrange(WORDS), wr=1,
                           ps=rng.getrandbits(1), en=rng.choice([1, 2, 3, 3]),
                           bc=(rng.choice(pool), rng.choice(pool)))

        def address():
            if recent and rng.random() < 0.35:
                return rng.choice(recent)
            return rng.randrange(WORDS)

        op = rng.choices([FMA, MIN, CMIN, RSVD], [55, 17, 18, 5])[0]
        return Command(op=op, neg=rng.getrandbits(1), asel=int(rng.random() < 0.25),
                       bsel=int(rng.random() < 0.4), csel=rng.choices([0, 1, 2, 3], [5, 1, 3, 1])[0],
                       a=address(), b=address(), c=address(), d=rng.randrange(WORDS),
                       wr=int(rng.random() < 0.55), ps=int(rng.random() < 0.75),
                       en=rng.choices([3, 1, 2, 0], [70, 12, 12, 6])[0],
                       bc=(bc_word(), bc_word()))

    def keep_sane(command):
        """Writes keep the register files at moderate values, with a few NaNs."""
        if not (command.valid and command.wr):
            return
        tile.settle_writes(tile.cycle)
        for lane in range(LANES):
            if (command.en >> lane) & 1:
                value, error = tile.evaluate(command, lane)
                if error and rng.random() < 0.9:
                    command.wr = 0
                elif not error and not 60 <= exponent_of(value) <= 190:
                    command.wr = 0

    reset_at = sorted(rng.sample(range(200, cycles - 150), resets))
    pulse_lengths = [1, 2, 3, 1][:resets]
    reload()
    tile.wait_for([(lane, addr) for lane in range(LANES) for addr in range(WORDS)])
    recent = []
    steps = 0
    while steps < cycles:
        if reset_at and steps >= reset_at[0]:
            reset_at.pop(0)
            # seven commands in flight, each with an exception in lane 0 or 1
            for _ in range(7):
                lanes = 1 if len(reset_at) == resets - 1 else rng.choice([1, 2, 3])
                words = [rng.choice(pool), rng.choice(pool)]
                for lane in range(LANES):
                    if (lanes >> lane) & 1:
                        words[lane] = rng.choice([POS_INF, NEG_INF, QNAN])
                tile.issue(Command(asel=1, bsel=1, csel=CSEL_ZERO, ps=1, en=3, bc=words,
                                   d=rng.randrange(WORDS), wr=rng.getrandbits(1)))
            tile.reset(pulse_lengths[resets - len(reset_at) - 1])
            reload()
            tile.wait_for([(lane, addr) for lane in range(LANES) for addr in range(WORDS)])
            recent = []
            continue
        command = random_command(recent)
        needed = tile.reads(command) if command.valid else []
        if any(not tile.ready(lane, addr) for lane in range(LANES) for addr in needed):
            tile.idle(1)
            continue
        keep_sane(command)
        tile.issue(command)
        if command.valid and command.wr and command.en:
            recent = (recent + [command.d])[-8:]
        steps += 1
    tile.idle(8)
    return tile


# ---------------------------------------------------------------- output

def format_line(line):
    parts = []
    for name, bits in FIELDS:
        parts.append('%0*x' % (bits // 4, line[name]))
    return '_'.join(parts)


def build(seed):
    text = [
        '// tile_vectors.hex',
        '// Generated by tests/unit/tile/gen_tile_vectors.py (seed %d) with the bit-exact' % seed,
        '// model in model/fp32.py. Do not edit; run the script again instead.',
        '// Fields: ' + ' '.join('%s:%d' % (name, bits) for name, bits in FIELDS),
        '// Each test ends with a line of marker e whose tag counts its command lines.',
    ]
    counts = {}
    for name, make in (('regfile', regfile_test), ('arith', arith_test), ('stream', stream_test)):
        tile = make(random.Random('%s-%d' % (name, seed)))
        counts[name] = (len(tile.lines), tile.cycle)
        text.append('// test %s: %d lines, %d cycles' % (name, len(tile.lines), tile.cycle))
        text.extend(format_line(line) for line in tile.lines)
        closing = {field: 0 for field, _ in FIELDS}
        closing.update(marker=END_MARKER, test=TESTS[name], tag=len(tile.lines))
        text.append(format_line(closing))
    return '\n'.join(text) + '\n', counts


def main():
    parser = argparse.ArgumentParser(description='Write the command streams of tb_tile.')
    parser.add_argument('--output', default=DEFAULT_OUTPUT)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--check', action='store_true',
                        help='compare with the existing file instead of writing it')
    args = parser.parse_args()

    text, counts = build(args.seed)
    if args.check:
        try:
            with open(args.output) as handle:
                existing = handle.read()
        except OSError as error:
            print('%s: %s' % (args.output, error))
            return 1
        if existing != text:
            print('%s differs from a fresh run of this script' % args.output)
            return 1
        print('%s matches' % args.output)
        return 0
    with open(args.output, 'w') as handle:
        handle.write(text)
    for name, (lines, cycles) in counts.items():
        print('%s: %d lines, %d cycles' % (name, lines, cycles))
    return 0


if __name__ == '__main__':
    sys.exit(main())
