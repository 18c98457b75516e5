# ============================================================================
# program2.py
# Correction-solve program for the instruction set of 7.9
# ============================================================================

import random

import asm2
from asm2 import instruction, rf, read, write

ALL = 0xFF
LANE0, LANE1 = 0x0F, 0xF0

# distances in elements, producer to consumer (datapath section 3.9.3)
RF_DISTANCE = 6
LOAD_DISTANCE = 1
LANE_CAPTURE = 13
EIGHT_CAPTURE = 14
PIVOT_CAPTURE = 29
BOTH_CAPTURE = 30
TAIL = 16                       # a store's write lands 15 after its element

OWN, BEFORE, AFTER = asm2.STAGE_OWN, asm2.STAGE_BEFORE, asm2.STAGE_AFTER
FACTOR_BANKS = (2, 48)

# what-if of a pass path beside the command's reduction, off by default:
# a pass may then ride on a command that sends a sum
PASS_PATH = False

# scalar sources
SX_FLOOR = 0
SX_ALPHA = asm2.SX_SCALAR + 1

CONSTANTS = [0xAB800000]        # -2^-40, the negated slack floor

# ---------------------------------------------------------------- register-file map
# persistent words
XMIN, XMAX, UMIN, UMAX = 0, 1, 2, 3
Q_ROW = 4                       # Q(s, s + m) at 4 + m in PE s
R_ROW = 12                      # R(a, a + m) at 12 + m in PE 4 + a
QN_ROW = 16                     # Q(N)(g, s) at 16 + s in PE g
MU = 24                         # running sum of s lambda of the PE's elements
IDENTITY = 25                   # row p of the 4 x 4 identity in PE p < 4
COUNT = 29                      # 1 / (2 N (nx + nu)) in PE 0
MU_TOTAL = 30                   # sum of the mu parts, in PE 0

# a factor stage's own bank (stage code OWN)
P_ROW = 32                      # row g of A'PA + Q + D, then of P(k), 8 words
P_VECTOR = 40                   # e(g), then p(k)(g)
T_ROW = 41                      # T(g, col), col 0..11, then P(k+1) c(k) and w
PC = 53
W = 54
G_ROW = 55                      # row g of [B(k) A(k)], 12 words
F_ROW = 67                      # B'PA(j, g), then F(g, j), then the gains
F_ALL = 41                      # F(s, j) of every s, over T once the sums are done
GAINS = 49                      # row g of K(k)', over T once the sums are done
D_X, G_X, D_U, G_U = 71, 72, 73, 74
H_ADDEND, E_ADDEND = 75, 76     # D + R(a, a) in PE 4 + a, D + Q(s, s) in PE s

# a factor stage's work in the bank of the stage before it (stage code BEFORE),
# free once T and w are formed
H_WORK = 41                     # H(a, b) at 41 + 4a + b, then L' in place
Y = 57                          # h, then L^-1 h, then kff
ROOTS = 61                      # sqrt(d(j)) at 61 + 2j, 1/d(j) at 62 + 2j
INVERSE_ROOT = 69               # 1/l(j)
INVERSE = 36                    # column p of H^-1 in PE p < 4
KFF = 73                        # kff(k)

# update scratch, ten words a round: in the own bank in the terminal stage,
# in the bank of the stage before in a factor stage
UPDATE = 41
UPDATE_INPUTS = 51


class FactorWords:
    """Addresses of a factor stage's working words, with the stage code of
    the work words (H and its factor, y, the pivot results, H^-1, kff and
    the update scratch). The other words name the stage's own bank."""

    NAMES = ('T_ROW', 'PC', 'W', 'G_ROW', 'F_ROW', 'F_ALL', 'GAINS', 'D_X', 'G_X', 'D_U', 'G_U', 'H_ADDEND',
             'E_ADDEND', 'H_WORK', 'Y', 'ROOTS', 'INVERSE_ROOT', 'INVERSE', 'KFF', 'UPDATE', 'UPDATE_INPUTS')

    def __init__(self, work, shared=True, **addresses):
        self.work = work
        self.shared = shared
        for name in self.NAMES:
            setattr(self, name, addresses[name])


# ---------------------------------------------------------------- SRAM map (memory map 5.4 and 5.6)
DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = 'dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1'
SLOT = 24                       # words of a slot in itr1


def own(address, **strides):
    return rf(address, stage=OWN, **strides)


def before(address, **strides):
    return rf(address, stage=BEFORE, **strides)


FACTOR_WORDS = FactorWords(before, **{name: globals()[name] for name in FactorWords.NAMES})


class Code:
    """Instructions in issue order, each with the element cycle of its first
    element at full size (nx 8, nu 4)."""

    def __init__(self):
        self.records = []
        self.notes = []
        self.starts = []
        self.cycle = 0
        self.labels = {}

    @staticmethod
    def length(record):
        def count(select, constant):
            return {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(select, constant + 1)
        return count(record['ni_sel'], record['ni']) * count(record['no_sel'], record['no'])

    def emit(self, record, note=''):
        self.records.append(record)
        self.notes.append(note)
        self.starts.append(self.cycle)
        self.cycle += self.length(record)
        return len(self.records) - 1

    def last(self, index):
        return self.starts[index] + self.length(self.records[index]) - 1

    def after(self, index, distance):
        """The next element comes at least `distance` after the last element
        of instruction `index`."""
        need = self.last(index) + distance - self.cycle
        if need > 0:
            for record in asm2.wait(need):
                self.emit(record, 'wait')

    def op(self, note, needs=(), **fields):
        for index, distance in needs:
            if index is not None:
                self.after(index, distance)
        return self.emit(instruction(**fields), note)


class Body:
    """Steps of a loop body, each one instruction with its needs, placed by
    a list scheduler: at each point the most critical ready step goes,
    unless another fits wholly into the wait before it. Ports, captures,
    broadcast words and the pivot unit are booked element by element."""

    def __init__(self):
        self.records = []
        self.notes = []
        self.needs = []

    def op(self, note, needs=(), **fields):
        self.records.append(instruction(**fields))
        self.notes.append(note)
        self.needs.append([(index, distance) for index, distance in needs if index is not None])
        return len(self.records) - 1

    def priorities(self):
        users = [[] for _ in self.records]
        for index, needs in enumerate(self.needs):
            for producer, distance in needs:
                users[producer].append((index, distance))
        height = [0] * len(self.records)
        for index in reversed(range(len(self.records))):
            tail = 0
            for user, distance in users[index]:
                tail = max(tail, distance + height[user])
            height[index] = Code.length(self.records[index]) + tail
        return height

    def place(self, code, book=None):
        """Emit the body into `code` and return the index of its first and
        last instruction there. A step without a command (loads, or passes
        with their routing) rides on the instruction issued in its cycle
        when their fields and counts allow."""
        book = {} if book is None else book
        height = self.priorities()
        placed = {}
        waiting = set(range(len(self.records)))
        now = 0
        first = len(code.records)
        while waiting:
            ready = [index for index in waiting if all(p in placed for p, _ in self.needs[index])]
            options = []
            for index in ready:
                start = self.earliest(index, placed, now)
                while not fits(book, self.records[index], start):
                    start += 1
                options.append((start, -height[index], index))
            start, _, index = min(options, key=lambda option: (-height[option[2]], option[0]))
            fillers = [option for option in options if option[0] == now and
                       now + Code.length(self.records[option[2]]) <= start]
            if start > now and fillers:
                start, _, index = min(fillers, key=lambda option: option[1])
            if start > now:
                for record in asm2.wait(start - now):
                    code.emit(record, 'wait')
                now = start
            record = dict(self.records[index])
            note = self.notes[index]
            length = Code.length(record)
            riders = [index]
            for other in sorted(ready, key=lambda other: -height[other]):
                if other in riders or not rider(self.records[other]) or self.earliest(other, placed, now) > now:
                    continue
                merged = merge(record, self.records[other])
                if merged is None or not fits(book, self.records[other], now):
                    continue
                record = merged
                note += '; ' + self.notes[other]
                riders.append(other)
                take(book, self.records[other], now)
            take(book, self.records[index], now)
            code.emit(record, note)
            for step in riders:
                placed[step] = (now, length)
                waiting.discard(step)
            now += length
        return first, len(code.records) - 1

    def earliest(self, index, placed, now):
        earliest = now
        for producer, distance in self.needs[index]:
            if producer not in placed:
                return float('inf')
            start, length = placed[producer]
            earliest = max(earliest, start + length - 1 + distance)
        return earliest


COUNT_FIELDS = ('ni_sel', 'ni', 'no_sel', 'no')
LOAD_FIELDS = ('ls', 'lr', 'lmask', 'lmode') + tuple(
    name for name in asm2.DEFAULTS if name.startswith(('r0_', 'r1_', 'r2_', 'r3_', 'laddr_')))
PASS_FIELDS = ('ps_s', 'pr', 'pass_en', 'pass_tile0', 'pass_tile1', 'pass_step', 'rmode', 'pop', 'psrc',
               'ksrc', 'kmask', 'kmode', 'kmirror', 'kx', 'kx_step', 'sen', 'ssrc', 'sidx') + tuple(
    name for name in asm2.DEFAULTS if name.startswith(('b_', 'kaddr_', 'w0_', 'w1_')))


def rider(record):
    """A step with no command of its own: loads, or passes with their routing."""
    return not record['mask'] and not record['mmode'] and not record['wr'] and not record['ps'] and \
        not record['ctl'] and (record['lmask'] or record['pass_en'])


# routing fields by the part of the datapath that they drive
ROUTING = {'capture': ('ksrc', 'kmask', 'kmode', 'kmirror', 'kx', 'kx_step') + tuple(
               name for name in asm2.DEFAULTS if name.startswith('kaddr_')),
           'w0': tuple(name for name in asm2.DEFAULTS if name.startswith('w0_')),
           'w1': tuple(name for name in asm2.DEFAULTS if name.startswith('w1_')),
           'scalar': ('sen', 'ssrc', 'sidx'),
           'pivot': ('pop', 'psrc')}
PASS_OWN_FIELDS = ('ps_s', 'pr', 'pass_en', 'pass_tile0', 'pass_tile1', 'pass_step') + tuple(
    name for name in asm2.DEFAULTS if name.startswith('b_'))


def routing_lanes(record):
    """Lanes whose four-input sum, or a pivot result of it, each routing
    field of the record names, or None where a field names the eight-input
    sum or the own lane's sum."""
    lanes = {}
    pivot = record['psrc'] if record['pop'] else None
    if record['pop']:
        lanes['pivot'] = pivot
    sources = []
    if record['ksrc']:
        sources.append(('capture', {asm2.KSRC_LANE0: asm2.SRC_LANE0, asm2.KSRC_LANE1: asm2.SRC_LANE1,
                                    asm2.KSRC_EIGHT: asm2.SRC_EIGHT, asm2.KSRC_OWN_LANE: None}.get(
                                        record['ksrc'], asm2.SRC_RECIP)))
    for n in range(2):
        if record['w%d_mem' % n]:
            sources.append(('w%d' % n, record['w%d_src' % n]))
    if record['sen']:
        sources.append(('scalar', record['ssrc']))
    for group, source in sources:
        if source in (asm2.SRC_LANE0, asm2.SRC_LANE1):
            lanes[group] = source
        elif source in (asm2.SRC_RECIP, asm2.SRC_SQRT):
            lanes[group] = pivot
        else:
            lanes[group] = None
    return lanes


def pass_beside(host, other):
    """Whether the rider's passes can take the pass path beside the host's
    command sum: each routing field used by one of them, the rider's naming
    only its own lanes and the host's none of them."""
    if not PASS_PATH or not host['ps'] or host['pass_en']:
        return False
    if host['op'] != asm2.PE_FMA or host['rmode'] != asm2.RMODE_SUM or other['rmode'] != asm2.RMODE_SUM:
        return False
    lanes = {lane for lane in range(2) if other['pass_en'] >> lane & 1}
    mine, theirs = routing_lanes(other), routing_lanes(host)
    if set(mine) & set(theirs) or any(lane not in lanes for lane in mine.values()) or \
            any(lane is None and group == 'capture' and host['ksrc'] == asm2.KSRC_OWN_LANE or lane in lanes
                for group, lane in theirs.items()):
        return False
    macros = [record['w%d_mem' % n] for record in (host, other) for n in range(2) if record['w%d_mem' % n]]
    return len(macros) == len(set(macros))


def add_pass(merged, other):
    """The rider's passes and the routing fields they use, beside a command
    sum."""
    for name in PASS_OWN_FIELDS:
        merged[name] = other[name]
    for group in routing_lanes(other):
        for name in ROUTING[group]:
            merged[name] = other[name]


def merge(host, other):
    """The host with the rider's loads or passes added, or None when a field
    or a broadcast word would clash."""
    if any(host[name] != other[name] for name in COUNT_FIELDS):
        return None
    merged = dict(host)
    if other['lmask']:
        if host['lmask'] or any(host[name] for name in LOAD_FIELDS if name.endswith('_mem')):
            return None
        if host['moff'] != other['moff'] and (other['lmode'] in (1, 2)):
            return None
        for name in LOAD_FIELDS:
            merged[name] = other[name]
    if other['pass_en']:
        beside = pass_beside(host, other)
        if host['pass_en'] or host['ps'] and not beside or not host['bsel'] and host['mask'] or \
                not beside and any(host[name] for name in PASS_FIELDS if not name.startswith('b_')):
            return None
        if host['moff'] != other['moff'] and other['kmode'] in (1, 2):
            return None
        if beside:
            add_pass(merged, other)
        else:
            for name in PASS_FIELDS:
                merged[name] = other[name]
        merged['bsel'] = 1
        merged['size'] = other['size'] if not host['mask'] else host['size']
        if host['mask'] and host['size'] != other['size']:
            return None
    # broadcast words: the rider's PEs take its codes where the host uses none
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(host['ni_sel'], host['ni'] + 1)
    used = set()
    for element in range(Code.length(host)):
        outer, inner = divmod(element, inner_count)
        mask = index_mask(host['mask'], host['mmode'], outer, inner, host['moff'])
        for pe in range(8):
            if mask >> pe & 1 and (host['bsel'] or host['csel'] == asm2.CSEL_OTHER):
                used.add(pe)
                if host['csel'] == asm2.CSEL_OTHER:
                    used.add(pe ^ 4)
        lmask = index_mask(host['lmask'], host['lmode'], outer, inner, host['moff'])
        used |= {pe for pe in range(8) if lmask >> pe & 1}
    wanted = set()
    for element in range(Code.length(other)):
        outer, inner = divmod(element, inner_count)
        lmask = index_mask(other['lmask'], other['lmode'], outer, inner, other['moff'])
        wanted |= {pe for pe in range(8) if lmask >> pe & 1}
    for pe in wanted:
        if pe in used and host['bc%d' % pe] != other['bc%d' % pe]:
            return None
        merged['bc%d' % pe] = other['bc%d' % pe]
    if other['pass_en'] and host['mask'] and host['moff'] != other['moff']:
        return None
    if other['lmask'] and host['mmode'] in (1, 2) and host['moff'] != other['moff']:
        return None
    merged['moff'] = other['moff'] if other['lmode'] in (1, 2) or other['kmode'] in (1, 2) else host['moff']
    return merged


def footprint(record):
    """Resources of each element of an instruction, as (cycle after the
    element's expansion, key), at full size with every group acting."""
    out = []
    count = Code.length(record)
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(record['ni_sel'], record['ni'] + 1)
    for element in range(count):
        outer, inner = divmod(element, inner_count)
        keys = []
        for n in range(4):
            if record['r%d_mem' % n]:
                keys.append((1, ('port', record['r%d_mem' % n], 1 if n < 2 else 0)))
        pivot = {}
        if record['pop']:
            operand = 3 + (13 if record['psrc'] == asm2.PSRC_EIGHT else 12)
            keys.append((operand, ('pivot operand',)))
            if record['pop'] in (asm2.POP_RECIP, asm2.POP_BOTH):
                pivot[asm2.SRC_RECIP] = operand + 16 + (1 if record['pop'] == asm2.POP_BOTH else 0)
            if record['pop'] in (asm2.POP_SQRT, asm2.POP_BOTH):
                pivot[asm2.SRC_SQRT] = operand + 16
            for source, cycle in pivot.items():
                keys.append((cycle, ('pivot result', source)))
        sources = {asm2.SRC_LANE0: 15, asm2.SRC_LANE1: 15, asm2.SRC_EIGHT: 16}
        sources.update(pivot)
        for n in range(2):
            if record['w%d_mem' % n]:
                keys.append((sources[record['w%d_src' % n]], ('port', record['w%d_mem' % n], 0)))
        if record['sen']:
            keys.append((sources[record['ssrc']], ('scalar', record['sidx'])))
        lmask = index_mask(record['lmask'], record['lmode'], outer, inner, record['moff'])
        mask = index_mask(record['mask'], record['mmode'], outer, inner, record['moff'])
        for pe in range(8):
            if lmask >> pe & 1:
                keys.append((5, ('capture', pe)))
            if (lmask >> pe & 1) or (mask >> pe & 1 and record['bsel']):
                keys.append((5, ('broadcast', pe)))
            # C from the other lane takes the partner PE's broadcast word
            if mask >> pe & 1 and record['csel'] == asm2.CSEL_OTHER:
                keys.append((5, ('broadcast', pe ^ 4)))
        if record['ksrc']:
            kmask = index_mask(record['kmask'], record['kmode'], outer, inner, record['moff'])
            kinds = {asm2.KSRC_EIGHT: [16], asm2.KSRC_RECIP: [pivot.get(asm2.SRC_RECIP)],
                     asm2.KSRC_SQRT: [pivot.get(asm2.SRC_SQRT)],
                     asm2.KSRC_BOTH: [pivot.get(asm2.SRC_SQRT), pivot.get(asm2.SRC_RECIP)]}
            for cycle in kinds.get(record['ksrc'], [15]):
                for pe in range(8):
                    if kmask >> pe & 1:
                        keys.append((cycle + 2, ('capture', pe)))
                        keys.append((cycle + 2, ('broadcast', pe)))
        out.append(keys)
    return out


def fits(book, record, start):
    for element, keys in enumerate(footprint(record)):
        for offset, key in keys:
            if book.get((start + element + offset, key), 0) >= (1 if key[0] != 'broadcast' else 1):
                return False
    return True


def take(book, record, start):
    for element, keys in enumerate(footprint(record)):
        for offset, key in set(keys):
            book[(start + element + offset, key)] = book.get((start + element + offset, key), 0) + 1


def index_mask(mask, mode, outer, inner, offset=0):
    if mode == 1:
        return mask | (1 << (inner + offset) if inner + offset < 8 else 0)
    if mode == 2:
        return mask | (1 << (outer + offset) if outer + offset < 8 else 0)
    if mode == 3:
        return mask & ((1 << inner) | (1 << (inner + 4))) if inner < 4 else 0
    return mask


def state_round(**fields):
    """A command in every PE that holds a state element."""
    base = dict(mask=ALL, size=asm2.SIZE_STATE)
    base.update(fields)
    return base


class Round:
    """The bounded elements of one kind in a stage: the state round (x(k),
    state g in PE g) or the input round (u(k), input j in PE 4 + j)."""

    def __init__(self, kind):
        self.kind = kind
        states = kind == 'x'
        self.lanes = (0, 1) if states else (1,)
        self.mask = ALL if states else LANE1
        self.size = asm2.SIZE_STATE if states else asm2.SIZE_INPUT_LANE1
        self.low, self.high = (XMIN, XMAX) if states else (UMIN, UMAX)
        # words of element t of lane l: itr0 12k + offset + 4 l + t
        self.offset = 0 if states else 4
        # x(k) lies in slot k - 1, u(k) in slot k
        self.slot = -1 if states else 0
        self.range = asm2.RANGE_STATE_STAGES if states else asm2.RANGE_STAGES

    def command(self, **fields):
        base = dict(mask=self.mask, size=self.size, cr=self.range)
        base.update(fields)
        return base


def tile_loads(code, note, memory, base, stage, target, lanes=(0, 1), load_range=0, needs=(), bank=None):
    """One word a PE, read by tiles: lane 0 on channel 0 (port 1), lane 1 on
    channel 2 (port 0), PEs t and t + 4 capturing in element t."""
    # A lane-1 load alone takes port 1, which no write uses.
    lane1_channel = 2 if 0 in lanes else 1
    bc = [asm2.BC_READ + 0] * 4 + [asm2.BC_READ + lane1_channel] * 4
    channels = {}
    if 0 in lanes:
        channels['r0'] = read(memory, base, inner=1, stage=stage)
    if 1 in lanes:
        channels['r%d' % lane1_channel] = read(memory, base + 4, inner=1, stage=stage)
    mask = (LANE0 if 0 in lanes else 0) | (LANE1 if 1 in lanes else 0)
    return code.op(note, needs, inner=4, bc=bc, lmask=mask, lmode=3, laddr=(bank or own)(target),
                   lr=load_range, **channels)


def pass_stores(code, note, word, memory, base, stage, lanes=(0, 1), size=asm2.SIZE_STATE, pass_range=0,
                needs=(), bank=None):
    """A word of every PE of the lanes to SRAM, one lane at a time, tile by
    tile, through the lane sum."""
    out = []
    for lane in lanes:
        out.append(code.op('%s, lane %d' % (note, lane), needs, inner=4, bsel=1, size=size, pr=pass_range,
                           pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=(bank or own)(word),
                           w0=write(memory, asm2.SRC_LANE0 + lane, base + 4 * lane, inner=1, stage=stage)))
    return out


def update_round(code, kind, diagonal_word, linear_word, terminal=False, scratch=None, base=UPDATE, entry=(),
                 mu_after=None):
    """Step, slacks, duals, reciprocals, mu and barrier terms of one round of
    the stage i: D goes to `diagonal_word` and g to `linear_word` of the own
    bank. The round's ten scratch words start at `base`, and a word is
    written again only after the last read of its earlier value."""
    r = Round(kind)
    if terminal:
        r.range = asm2.RANGE_ALWAYS
    slot_base = (SLOT * r.slot) % 512
    element = r.offset
    bank = scratch or own
    out = own
    entry = list(entry)
    z_word, newton_word, lambda_l_word, lambda_u_word, step_l_word, step_u_word, linear_word_in = \
        range(base, base + 7)
    floor_u_word, recip_l_word, recip_u_word = base + 7, base + 8, base + 9

    def word(address):
        return bank(address)

    # loads
    def load(note, memory, address, stride, target):
        return tile_loads(code, note, memory, address % 512, stride, target, r.lanes, r.range, entry, bank)

    z = load('load z', ITR0, element, 12, z_word)
    newton = load('load the Newton point', ITR0, 120 + element, 12, newton_word)
    lam_l = load('load lambda_l', ITR1, slot_base + element, SLOT, lambda_l_word)
    lam_u = load('load lambda_u', ITR1, slot_base + 12 + element, SLOT, lambda_u_word)
    step_l = load('load the dual step of the lower bound', ITR1, 240 + slot_base + element, SLOT, step_l_word)
    step_u = load('load the dual step of the upper bound', ITR1, 252 + slot_base + element, SLOT, step_u_word)
    linear = load('load q' if kind == 'x' else 'load r', CTG1, 360 + 12 * r.slot + element, 12, linear_word_in)

    # step and slacks; the move takes the Newton point's word and z' takes z's
    alpha = dict(bsel=1, bc=asm2.BC_SCALAR, sx=SX_ALPHA)
    move = code.op('Newton point - z', [(z, LOAD_DISTANCE), (newton, LOAD_DISTANCE)],
                   **r.command(neg=1, asel=1, b=word(z_word), c=word(newton_word), d=word(newton_word), wr=1))
    z_new = code.op('z + alpha (Newton point - z)', [(move, RF_DISTANCE)],
                    **r.command(a=word(newton_word), c=word(z_word), d=word(z_word), wr=1, **alpha))
    lambda_l = code.op('lambda_l + alpha step_l', [(lam_l, LOAD_DISTANCE), (step_l, LOAD_DISTANCE)],
                       **r.command(a=word(step_l_word), c=word(lambda_l_word), d=word(lambda_l_word), wr=1,
                                   **alpha))
    lambda_u = code.op('lambda_u + alpha step_u', [(lam_u, LOAD_DISTANCE), (step_u, LOAD_DISTANCE)],
                       **r.command(a=word(step_u_word), c=word(lambda_u_word), d=word(lambda_u_word), wr=1,
                                   **alpha))
    negated_l = code.op('low - z', [(z_new, RF_DISTANCE), (lambda_l, 0)],
                        **r.command(neg=1, asel=1, b=word(z_word), c=rf(r.low), d=word(step_l_word), wr=1))
    negated_u = code.op('z - high', [(z_new, RF_DISTANCE), (lambda_u, 0)],
                        **r.command(neg=1, asel=1, b=rf(r.high), c=word(z_word), d=word(step_u_word), wr=1))

    # floored slacks, then floor x lambda
    floor = dict(bsel=0, csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_FLOOR)
    floor_l = code.op('min(low - z, -floor)', [(negated_l, RF_DISTANCE), (z_new, 0)],
                      **r.command(op=asm2.PE_MIN, b=word(step_l_word), d=word(newton_word), wr=1, **floor))
    floor_u = code.op('min(z - high, -floor)', [(negated_u, RF_DISTANCE)],
                      **r.command(op=asm2.PE_MIN, b=word(step_u_word), d=word(floor_u_word), wr=1, **floor))
    product_l = code.op('floored lower slack x lambda_l', [(floor_l, RF_DISTANCE), (lambda_l, RF_DISTANCE)],
                        **r.command(neg=1, a=word(newton_word), b=word(lambda_l_word), csel=asm2.CSEL_ZERO,
                                    d=word(newton_word), wr=1))
    product_u = code.op('floored upper slack x lambda_u', [(floor_u, RF_DISTANCE), (lambda_u, RF_DISTANCE)],
                        **r.command(neg=1, a=word(floor_u_word), b=word(lambda_u_word), csel=asm2.CSEL_ZERO,
                                    d=word(floor_u_word), wr=1))
    mu_l = code.op('mu + s_l lambda_l', [(negated_l, RF_DISTANCE), (lambda_l, RF_DISTANCE), (mu_after, RF_DISTANCE)],
                   **r.command(neg=1, a=word(step_l_word), b=word(lambda_l_word), c=rf(MU), d=rf(MU), wr=1))
    mu_u = code.op('mu + s_u lambda_u', [(mu_l, RF_DISTANCE), (negated_u, RF_DISTANCE), (lambda_u, RF_DISTANCE)],
                   **r.command(neg=1, a=word(step_u_word), b=word(lambda_u_word), c=rf(MU), d=rf(MU), wr=1))

    # reciprocals, a PE at a time: the pivot result goes back to its PE and to itr1
    recips = []
    for side, (product, source, target, address) in enumerate(((product_l, newton_word, recip_l_word, 240),
                                                                (product_u, floor_u_word, recip_u_word, 252))):
        for lane in r.lanes:
            recips.append(code.op('1 / (s lambda), side %d, lane %d' % (side, lane),
                                  [(product, RF_DISTANCE)], inner=4, bsel=1, size=r.size, pr=r.range,
                                  pass_en=1 << lane, pass_tile=(0, 0), pass_step=1,
                                  b=word(source), pop=asm2.POP_RECIP, psrc=lane,
                                  ksrc=asm2.KSRC_RECIP, kmask=LANE0 if lane == 0 else LANE1, kmode=3,
                                  kaddr=word(target),
                                  w0=write(ITR1, asm2.SRC_RECIP, (address + slot_base + element + 4 * lane) % 512,
                                           inner=1, stage=SLOT)))

    # n, D and g, each in place of the reciprocal
    sides = len(r.lanes)
    n_l = code.op('n_l = lambda_l / (s_l lambda_l)', [(step, PIVOT_CAPTURE) for step in recips[:sides]] +
                  [(lambda_l, RF_DISTANCE)],
                  **r.command(a=word(lambda_l_word), b=word(recip_l_word), csel=asm2.CSEL_ZERO,
                              d=word(recip_l_word), wr=1))
    n_u = code.op('n_u', [(step, PIVOT_CAPTURE) for step in recips[sides:]] + [(lambda_u, RF_DISTANCE)],
                  **r.command(a=word(lambda_u_word), b=word(recip_u_word), csel=asm2.CSEL_ZERO,
                              d=word(recip_u_word), wr=1))
    term_l = code.op('lambda_l n_l', [(n_l, RF_DISTANCE)],
                     **r.command(a=word(lambda_l_word), b=word(recip_l_word), csel=asm2.CSEL_ZERO,
                                 d=word(recip_l_word), wr=1))
    term_u = code.op('lambda_u n_u', [(n_u, RF_DISTANCE)],
                     **r.command(a=word(lambda_u_word), b=word(recip_u_word), csel=asm2.CSEL_ZERO,
                                 d=word(recip_u_word), wr=1))
    diagonal = code.op('D', [(term_u, RF_DISTANCE), (term_l, RF_DISTANCE)],
                       **r.command(asel=1, b=word(recip_l_word), c=word(recip_u_word), d=out(diagonal_word), wr=1))
    linear_term = code.op('g = linear - D z', [(diagonal, RF_DISTANCE), (z_new, RF_DISTANCE), (linear, LOAD_DISTANCE)],
                          **r.command(neg=1, a=out(diagonal_word), b=word(z_word), c=word(linear_word_in),
                                      d=out(linear_word), wr=1))

    # stores of the new iterate and duals
    def store(note, source, memory, address, stride, producer):
        return pass_stores(code, note, source, memory, address % 512, stride, r.lanes, r.size, r.range,
                           [(producer, RF_DISTANCE)], bank)

    stores = store('store z', z_word, ITR0, element, 12, z_new)
    stores += store('store lambda_l', lambda_l_word, ITR1, slot_base + element, SLOT, lambda_l)
    stores += store('store lambda_u', lambda_u_word, ITR1, slot_base + 12 + element, SLOT, lambda_u)
    steps = stores + recips + [diagonal, linear_term, mu_u, n_l, n_u]
    return {'diagonal': diagonal, 'linear': linear_term, 'mu': mu_u, 'stores': stores, 'steps': steps}


def terminal_stage(code):
    """Update of x(N) and P(N) = Q(N) + D(N), p(N) = g(N) in the stage bank
    of N."""
    code.op('i = N', ctl='KSET', loop=(True, 1, asm2.START_N) + FACTOR_BANKS)
    code.op('mu = -0', **state_round(mask=ALL, size=asm2.SIZE_NONE, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO,
                                     csel=asm2.CSEL_ZERO, d=rf(MU), wr=1))
    done = update_round(code, 'x', D_X, P_VECTOR, terminal=True)
    copy = code.op('P(N) = Q(N)', inner=8, **state_round(asel=1, b=rf(QN_ROW, inner=1), csel=asm2.CSEL_ZERO,
                                                          d=own(P_ROW, inner=1), wr=1))
    code.op('P(N) diagonal + D', [(copy, RF_DISTANCE), (done['diagonal'], RF_DISTANCE)], inner=8,
            **state_round(mask=0, mmode=1, asel=1, b=own(D_X), c=rf(QN_ROW, inner=1),
                          d=own(P_ROW, inner=1), wr=1))
    return done


def sum_row(code, note, needs=(), **fields):
    """Eight-input sums of products over the state rows, with their captures."""
    base = dict(mask=ALL, size=asm2.SIZE_STATE, ps=1)
    base.update(fields)
    return code.op(note, needs, **base)


def factor_steps(body, words):
    """The steps of one factor stage k, with the update of x(k) and u(k),
    added to `body`, with the register-file words of `words`."""
    (T_ROW, PC, W, G_ROW, F_ROW, F_ALL, GAINS, D_X, G_X, D_U, G_U, H_ADDEND, E_ADDEND, H_WORK, Y, ROOTS,
     INVERSE_ROOT, INVERSE, KFF, UPDATE, UPDATE_INPUTS) = (getattr(words, name) for name in FactorWords.NAMES)
    work = words.work
    states = asm2.RANGE_STATE_STAGES
    inputs = asm2.RANGE_STAGES
    every = dict(mask=ALL, size=asm2.SIZE_NONE, cr=inputs)
    rows = dict(mask=ALL, size=asm2.SIZE_STATE, cr=states)
    zero = dict(asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO, wr=1)
    clear_terms = body.op('D, g and addends = +0 in every PE', inner=6, d=own(D_X, inner=1), **dict(every, **zero))

    # update of the stage's elements, with scratch in the bank of the stage
    # before, which holds nothing but P(k+1) until the sums
    # in a map of fixed words the loads wait for the clear, and the clear
    # needs only to come before the first D otherwise
    entry = [(clear_terms, RF_DISTANCE)] if words.shared else []
    x_round = update_round(body, 'x', D_X, G_X, scratch=work, base=UPDATE, entry=entry)
    u_round = update_round(body, 'u', D_U, G_U, scratch=work, base=UPDATE_INPUTS, mu_after=x_round['mu'],
                           entry=entry)
    # the sums write words that the update's scratch shares in a map of
    # fixed words
    updates_done = [(step, 0) for step in x_round['steps'] + u_round['steps'] if words.shared]
    if not words.shared:
        for done in (x_round, u_round):
            for step in (done['diagonal'], done['linear']):
                body.needs[step].append((clear_terms, RF_DISTANCE))
    h_addend = body.op('D + R(a, a) in PE 4 + a', [(u_round['diagonal'], RF_DISTANCE)],
                       mask=LANE1, size=asm2.SIZE_INPUT_LANE1, cr=inputs, asel=1, b=own(D_U), c=rf(R_ROW),
                       d=own(H_ADDEND), wr=1)
    e_addend = body.op('D + Q(s, s) in PE s', [(x_round['diagonal'], RF_DISTANCE)],
                       **state_round(cr=states, asel=1, b=own(D_X), c=rf(Q_ROW), d=own(E_ADDEND), wr=1))

    # T = P(k+1) [B A] by rows, each PE keeping its own row of [B A], the
    # columns of B first so that H and its pivots can start
    products = []
    column_groups = []
    for first_column in (0, 6):
        clear = body.op('T = -0, columns %d to %d' % (first_column, first_column + 5), inner=6,
                        **state_round(cr=inputs, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO, csel=asm2.CSEL_ZERO,
                                      d=own(T_ROW + first_column, inner=1), wr=1))
        # two rows an instruction, which fits between the captures in flight
        group = []
        for pair in range(4):
            half, memory = (0, DYN0) if pair < 2 else (1, DYN1)
            row = 2 * pair
            needs = [(clear, RF_DISTANCE)] + [(step, RF_DISTANCE) for step in group[-1:]]
            group.append(body.op(
                'T += P(k+1)(g, l) [B A](l, col), rows %d and %d, columns %d to %d'
                % (row, row + 1, first_column, first_column + 5), needs, outer=2, inner=6,
                **state_round(cr=inputs, a=before(P_ROW + row, outer=1), bsel=1, bc=asm2.BC_READ,
                              c=own(T_ROW + first_column, inner=1), d=own(T_ROW + first_column, inner=1), wr=1,
                              lr=inputs, r0=read(memory, 12 * (row - 4 * half) + first_column, inner=1, outer=12,
                                                 stage=48),
                              lmask=0, lmode=2, moff=row, laddr=own(G_ROW + first_column, inner=1))))
        column_groups.append([(step, RF_DISTANCE) for step in group])
        products += group

    # P(k+1) c(k), then w, in a chain of its own
    chain = None
    for l in range(8):
        needs = [(chain, RF_DISTANCE)] if chain is not None else []
        chain = body.op('P(k+1)(g, %d) c(k)(%d)' % (l, l), needs,
                        **state_round(cr=inputs, a=before(P_ROW + l), bsel=1, bc=asm2.BC_READ,
                                      csel=asm2.CSEL_RF if l else asm2.CSEL_ZERO, c=own(PC), d=own(PC), wr=1,
                                      lr=inputs, r0=read(ITR0, 248 + l, stage=8)))
    w = body.op('w = P(k+1) c(k) + p(k+1)', [(chain, RF_DISTANCE)],
                **state_round(cr=inputs, asel=1, b=own(PC), c=before(P_VECTOR), d=own(W), wr=1))
    t_done = [(step, RF_DISTANCE) for step in products] + updates_done
    # H and h need only the columns of B, and G's own rows 0 to 3
    b_done = column_groups[0] + updates_done

    # eight-input sums, each entry captured by the PEs that use it
    eight = dict(ksrc=asm2.KSRC_EIGHT)
    sums = []
    groups = {}
    for a in range(4):
        sums.append(sum_row(body, 'H(%d, %d)' % (a, a), b_done + [(h_addend, RF_DISTANCE)], cr=inputs,
                            a=own(G_ROW + a), b=own(T_ROW + a), csel=asm2.CSEL_ADDEND, add_pe=4 + a,
                            c=own(H_ADDEND), kmask=ALL, kaddr=work(H_WORK + 5 * a), **eight))
        if a < 3:
            sums.append(sum_row(body, 'H(%d, b), b > %d' % (a, a), b_done, inner=3 - a, cr=inputs,
                                a=own(G_ROW + a), b=own(T_ROW + a + 1, inner=1), csel=asm2.CSEL_ADDEND,
                                add_pe=4 + a, c=rf(R_ROW + 1, inner=1), kmask=ALL,
                                kaddr=work(H_WORK + 5 * a + 1, inner=1), **eight))
    groups['H'] = list(sums)
    sums.append(sum_row(body, 'h', b_done + [(w, RF_DISTANCE), (u_round['linear'], RF_DISTANCE)], inner=4,
                        cr=inputs, a=own(G_ROW, inner=1), b=own(W), csel=asm2.CSEL_ADDEND, add_pe=4, add_step=1,
                        c=own(G_U), kmask=ALL, kaddr=work(Y, inner=1), **eight))
    groups['h'] = sums[-1:]
    sums.append(sum_row(body, "B'PA", t_done, outer=4, inner=8, cr=states, a=own(G_ROW, outer=1),
                        b=own(T_ROW + 4, inner=1), csel=asm2.CSEL_ZERO, kmask=0, kmode=1,
                        kaddr=own(F_ROW, outer=1), **eight))
    groups['M'] = sums[-1:]
    for s in range(8):
        sums.append(sum_row(body, "A'PA(%d, %d)" % (s, s), t_done + [(e_addend, RF_DISTANCE)], cr=states,
                            a=own(G_ROW + 4 + s), b=own(T_ROW + 4 + s), csel=asm2.CSEL_ADDEND, add_pe=s,
                            c=own(E_ADDEND), kmask=1 << s, kaddr=own(P_ROW + s), **eight))
        if s < 7:
            sums.append(sum_row(body, "A'PA(%d, b), b > %d" % (s, s), t_done, inner=7 - s, cr=states,
                                a=own(G_ROW + 4 + s), b=own(T_ROW + 5 + s, inner=1), csel=asm2.CSEL_ADDEND,
                                add_pe=s, c=rf(Q_ROW + 1, inner=1), kmask=1 << s, kmode=1, moff=s + 1,
                                kmirror=1, kx=2 * s + 1, kx_step=1, kaddr=own(P_ROW), **eight))
    sums.append(sum_row(body, 'e', t_done + [(w, RF_DISTANCE), (x_round['linear'], RF_DISTANCE)], inner=8,
                        cr=states, a=own(G_ROW + 4, inner=1), b=own(W), csel=asm2.CSEL_ADDEND, add_pe=0,
                        add_step=1, c=own(G_X), kmask=0, kmode=1, kaddr=own(P_VECTOR), **eight))
    groups['E'] = sums[len(groups['H']) + 2:]
    captured = {name: [(step, EIGHT_CAPTURE) for step in group] for name, group in groups.items()}
    sums_read = [(step, 0) for step in sums]

    # H = L L' in every PE, with y = L^-1 h and the state rows F = (L^-1 M)'
    roots_clear = body.op('square roots and reciprocals = +0', updates_done, inner=8, d=work(ROOTS, inner=1),
                          **dict(every, **zero))
    trailing = {}
    scaled = []
    rows_of_f = []
    inverse_roots = []
    l_rows = []
    for j in range(4):
        needs = [(roots_clear, RF_DISTANCE)] + (captured['H'] if j == 0 else [(trailing[(j, j)], RF_DISTANCE)])
        pivot = body.op('pivot %d: square root and reciprocal' % j, needs, bsel=1, size=asm2.SIZE_INPUT_LANE0,
                        pr=inputs, pass_en=1, pass_tile=(j, 0), b=work(H_WORK + 5 * j), pop=asm2.POP_BOTH,
                        psrc=asm2.PSRC_LANE0, ksrc=asm2.KSRC_BOTH, kmask=ALL, kaddr=work(ROOTS + 2 * j))
        inverse_root = body.op('1/l(%d) = sqrt(d) / d' % j, [(pivot, BOTH_CAPTURE)],
                               a=work(ROOTS + 2 * j), b=work(ROOTS + 2 * j + 1), csel=asm2.CSEL_ZERO,
                               d=work(INVERSE_ROOT + j), wr=1, **every)
        scale = [(inverse_root, RF_DISTANCE)]
        row = [(trailing[(j, b)], RF_DISTANCE) for b in range(j + 1, 4) if (j, b) in trailing] + captured['H']
        u_row = None
        if j < 3:
            u_row = body.op("row %d of L'" % j, scale + row, inner=3 - j, a=work(H_WORK + 5 * j + 1, inner=1),
                            b=work(INVERSE_ROOT + j), csel=asm2.CSEL_ZERO,
                            d=work(H_WORK + 5 * j + 1, inner=1), wr=1, **every)
        y_needs = scale + captured['h'] + [(step, RF_DISTANCE) for step in scaled[-1:]]
        y_scale = body.op('y(%d) / l(%d)' % (j, j), y_needs, a=work(Y + j), b=work(INVERSE_ROOT + j),
                          csel=asm2.CSEL_ZERO, d=work(Y + j), wr=1, **every)
        f_needs = scale + captured['M'] + [(step, RF_DISTANCE) for step in rows_of_f[-1:]]
        f_scale = body.op('F(g, %d) / l(%d)' % (j, j), f_needs, a=own(F_ROW + j), b=work(INVERSE_ROOT + j),
                          csel=asm2.CSEL_ZERO, d=own(F_ROW + j), wr=1, **rows)
        scaled.append(y_scale)
        rows_of_f.append(f_scale)
        inverse_roots.append(inverse_root)
        l_rows.append(u_row)
        if j < 3:
            for a in range(j + 1, 4):
                earlier = [(trailing[(a, a)], RF_DISTANCE)] if (a, a) in trailing else []
                trailing[(a, a)] = trailing[(a, j)] = body.op(
                    'trailing row %d after pivot %d' % (a, j), [(u_row, RF_DISTANCE)] + captured['H'] + earlier,
                    inner=4 - a,
                    neg=1, a=work(H_WORK + 4 * j + a), b=work(H_WORK + 4 * j + a, inner=1),
                    c=work(H_WORK + 5 * a, inner=1), d=work(H_WORK + 5 * a, inner=1), wr=1, **every)
                for b in range(a, 4):
                    trailing[(a, b)] = trailing[(a, a)]
            scaled.append(body.op('y(a) after pivot %d' % j, [(u_row, RF_DISTANCE), (y_scale, RF_DISTANCE)],
                                  inner=3 - j, neg=1, a=work(H_WORK + 5 * j + 1, inner=1), b=work(Y + j),
                                  c=work(Y + j + 1, inner=1), d=work(Y + j + 1, inner=1), wr=1, **every))
            rows_of_f.append(body.op('F(g, jj) after pivot %d' % j, [(u_row, RF_DISTANCE), (f_scale, RF_DISTANCE)],
                                     inner=3 - j, neg=1, a=work(H_WORK + 5 * j + 1, inner=1), b=own(F_ROW + j),
                                     c=own(F_ROW + j + 1, inner=1), d=own(F_ROW + j + 1, inner=1), wr=1, **rows))
    f_final = {j: [(rows_of_f[2 * j], RF_DISTANCE)] for j in range(4)}
    y_final = {j: [(scaled[2 * j], RF_DISTANCE)] for j in range(4)}

    # P(k) = A'PA + Q + D - F F' and p(k) = e - F y: F(s, j) reaches every PE
    # as a pass captured from its lane sum
    last_updates = []
    updates = []
    p_updates = []
    for j in range(4):
        passes = []
        for lane in range(2):
            passes.append(body.op('pass F(s, %d), s = %d to %d' % (j, 4 * lane, 4 * lane + 3),
                                  f_final[j] + sums_read + [(step, 0) for step in last_updates],
                                  inner=4, bsel=1, size=asm2.SIZE_STATE, pr=states, pass_en=1 << lane,
                                  pass_tile=(0, 0), pass_step=1, b=own(F_ROW + j),
                                  ksrc=asm2.KSRC_LANE0 + lane, kmask=ALL, kaddr=own(F_ALL + 4 * lane, inner=1)))
        last_updates = [body.op('P(g, s) -= F(g, %d) F(s, %d)' % (j, j),
                                [(step, LANE_CAPTURE) for step in passes] + captured['E'] +
                                [(step, RF_DISTANCE) for step in last_updates], inner=8, neg=1,
                                a=own(F_ROW + j), b=own(F_ALL, inner=1), c=own(P_ROW, inner=1),
                                d=own(P_ROW, inner=1), wr=1, **rows)]
        updates += last_updates
        p_updates.append(body.op('p(g) -= F(g, %d) y(%d)' % (j, j),
                               f_final[j] + y_final[j] + captured['E'] +
                               [(step, RF_DISTANCE) for step in p_updates[-1:]],
                               neg=1, a=own(F_ROW + j), b=work(Y + j), c=own(P_VECTOR), d=own(P_VECTOR), wr=1,
                               **rows))
    updates += p_updates

    # back substitution with L': gains in place of F, kff in place of y, and
    # the columns of H^-1 in PEs 0 to 3
    lane0_rows = dict(mask=LANE0, size=asm2.SIZE_NONE, cr=inputs)
    pivots_done = [(rows_of_f[-1], RF_DISTANCE), (scaled[-1], RF_DISTANCE)]
    column = []
    for j in range(4):
        source = rf(IDENTITY + j) if j == 0 else work(INVERSE + j)
        # the columns take the words of P(k+1) rows 4 to 7 once T and w have read them
        readers = [(step, 0) for step in products] + [(w, 0)]
        column.append(body.op('H^-1 column: x(%d) / l(%d)' % (j, j),
                              [(inverse_roots[j], RF_DISTANCE)] + [(step, RF_DISTANCE) for step in column[-1:]] +
                              readers,
                              a=source, b=work(INVERSE_ROOT + j), csel=asm2.CSEL_ZERO, d=work(INVERSE + j),
                              wr=1, **lane0_rows))
        if j < 3:
            column.append(body.op('H^-1 column: x(a) after %d' % j, [(column[-1], RF_DISTANCE),
                                                                    (l_rows[j], RF_DISTANCE)], inner=3 - j,
                                  neg=1, a=work(H_WORK + 5 * j + 1, inner=1), b=work(INVERSE + j),
                                  c=rf(IDENTITY + j + 1, inner=1) if j == 0 else work(INVERSE + j + 1, inner=1),
                                  d=work(INVERSE + j + 1, inner=1), wr=1, **lane0_rows))
    # gains and kff go to words of their own, so that they need not wait for
    # the updates that read F and y; H^-1 stays in place
    chains = {'gains': pivots_done + sums_read, 'kff': pivots_done, 'H^-1': [(column[-1], RF_DISTANCE)]}
    targets = (('gains', own, F_ROW, GAINS, rows), ('kff', work, Y, KFF, every),
               ('H^-1', work, INVERSE, INVERSE, lane0_rows))
    for j in reversed(range(4)):
        for name, bank, source, base, group in targets:
            for i in range(j + 1, 4):
                first = i == j + 1
                chains[name] = [(body.op('%s: out(%d) -= L(%d, %d) out(%d)' % (name, j, i, j, i), chains[name],
                                         neg=1, a=work(H_WORK + 4 * j + i), b=bank(base + i),
                                         c=bank((source if first else base) + j), d=bank(base + j), wr=1,
                                         **group), RF_DISTANCE)]
            chains[name] = [(body.op('%s: out(%d) / l(%d)' % (name, j, j), chains[name],
                                     a=bank((source if j == 3 else base) + j), b=work(INVERSE_ROOT + j),
                                     csel=asm2.CSEL_ZERO, d=bank(base + j), wr=1, **group), RF_DISTANCE)]

    # stores: K(k)' rows 0 to 5 in ctg0 and 6, 7 in ctg1, kff(k), H(k)^-1 by columns
    stores = dict(bsel=1, pass_step=1)
    gains, kff, inverse = chains['gains'], chains['kff'], chains['H^-1']
    body.op("store K' rows 0 to 3", gains, outer=4, inner=4, size=asm2.SIZE_STATE, pr=states, pass_en=1,
            pass_tile=(0, 0), b=own(GAINS, outer=1), w0=write(CTG0, asm2.SRC_LANE0, 0, inner=4, outer=1, stage=24),
            **stores)
    body.op("store K' rows 4 and 5", gains, outer=4, inner=2, size=asm2.SIZE_STATE, pr=states, pass_en=2,
            pass_tile=(0, 0), b=own(GAINS, outer=1), w0=write(CTG0, asm2.SRC_LANE1, 16, inner=4, outer=1, stage=24),
            **stores)
    body.op("store K' rows 6 and 7", gains, outer=4, inner=2, size=asm2.SIZE_STATE, pr=states, pass_en=2,
            pass_tile=(0, 2), b=own(GAINS, outer=1), w0=write(CTG1, asm2.SRC_LANE1, 240, inner=4, outer=1, stage=8),
            **stores)
    body.op('store kff', kff, inner=4, pr=inputs, pass_en=1, pass_tile=(0, 0), bsel=1, b=work(KFF, inner=1),
            w0=write(CTG1, asm2.SRC_LANE0, 0, inner=1, stage=4))
    body.op('store H^-1 by columns', inverse, outer=4, inner=4, pr=inputs, pass_en=1, pass_tile=(0, 0),
            b=work(INVERSE, outer=1), w0=write(CTG1, asm2.SRC_LANE0, 40, inner=4, outer=1, stage=16), **stores)

    return body


def factor_stage(code):
    """One stage k of the factor sweep, with the update of x(k) and u(k), as
    a loop body that runs down from N - 1 to 0 with one stage in flight."""
    body = Body()
    factor_steps(body, FACTOR_WORDS)
    first, last = body.place(code)
    code.records[first] = dict(code.records[first], ctl=asm2.CTL_KSET,
                               arg=asm2.loop_arg(True, 1, asm2.START_FIRST, *FACTOR_BANKS))
    # the stores' writes land after the body's last element, so the next
    # stage's reads of the same macros must not meet them
    for record in asm2.wait(TAIL):
        code.emit(record, 'wait for the stores')
    code.records[-1] = dict(code.records[-1], ctl=asm2.CTL_KLOOP)
    return last


# ---------------------------------------------------------------- two stages in flight

RF_WRITE_LANDS = 11             # a port W write lands 11 after its element
LAST_READ = 5                   # operands are read 5 after the element
WORD_TRACKS = range(32, 80)     # stage words: address a names word a + 48 (j mod 2)

# words of a stage before allocation, each group at an address of its own
# above the register file, so that the allocator can tell them apart
VIRTUAL = 128
VIRTUAL_GROUPS = (('T_ROW', 12), ('PC', 1), ('W', 1), ('G_ROW', 12), ('F_ROW', 4), ('F_ALL', 8), ('GAINS', 4),
                  ('TERMS', 6), ('H_WORK', 16), ('Y', 4), ('ROOTS', 8), ('INVERSE_ROOT', 4), ('INVERSE', 4),
                  ('KFF', 4), ('UPDATE', 10), ('UPDATE_INPUTS', 10))
TERMS = ('D_X', 'G_X', 'D_U', 'G_U', 'H_ADDEND', 'E_ADDEND')


def virtual_words():
    groups = {}
    address = VIRTUAL
    for name, size in VIRTUAL_GROUPS:
        groups[name] = (address, size)
        address += size + 8
    addresses = {name: base for name, (base, _) in groups.items()}
    for offset, name in enumerate(TERMS):
        addresses[name] = groups['TERMS'][0] + offset
    return FactorWords(own, shared=False, **addresses), groups


def latest_action(record):
    """Cycles after an element until its last action has landed."""
    offsets = [offset for keys in footprint(record) for offset, _ in keys]
    return max(offsets + [RF_WRITE_LANDS]) + 1


def channel_footprint(record):
    """The footprint with each write channel booked in the cycle of its
    write, since one channel takes one write a cycle."""
    out = footprint(record)
    channels = [n for n in range(2) if record['w%d_mem' % n]]
    for keys in out:
        # the writes' port keys follow the reads' (cycle 1), channel 0 first
        writes = [offset for offset, key in keys if key[0] == 'port' and offset > 1]
        keys += [(offset, ('write channel', n)) for offset, n in zip(writes, channels)]
    return out


class StageLoop(Body):
    """Steps of one stage of a down sweep with two stages in flight, placed
    as a modulo schedule. A step at time t in [0, 2 II) issues in body slot
    t mod II with stage offset t div II, and ports, captures, broadcast
    words and the pivot unit are booked modulo II. A step without a command
    rides on an instruction of the same counts in its slot, whatever that
    instruction's offset."""

    def __init__(self):
        super().__init__()
        self.carried = []
        self.release = {}
        self.fills = {}
        self.spans = {}
        self.lead = 40

    def carry(self, producer, consumer, distance):
        """`consumer` in the next stage of the sweep needs `producer`."""
        self.carried.append((producer, consumer, distance))

    def schedule(self, interval, release=None):
        """Times of the steps and the instructions of the body, or the
        step that found no place. The most critical ready step goes first,
        each at the earliest time where its slots are free or where it can
        join the instruction there."""
        count = len(self.records)
        height = self.priorities()
        release = self.release if release is None else release
        self.spans = {}
        lengths = [Code.length(record) for record in self.records]
        prints = [sorted({(element + offset, key) for element, keys in enumerate(channel_footprint(record))
                          for offset, key in keys}) for record in self.records]
        carried_in = [[] for _ in range(count)]
        carried_out = [[] for _ in range(count)]
        for producer, consumer, distance in self.carried:
            carried_in[consumer].append((producer, distance))
            carried_out[producer].append((consumer, distance))
        slots = [None] * interval
        hosts = []
        book = {}
        times = {}

        def offsets(index, offset):
            record = self.records[index]
            loads = record['lmask'] or any(record['r%d_mem' % n] for n in range(4))
            return dict(record, cs=offset, ps_s=offset if record['pass_en'] else 0, ls=offset if loads else 0)

        def attempt(index, time, commit):
            start, offset = time % interval, time // interval
            length = lengths[index]
            if start + length > interval:
                return False
            host = slots[start]
            if all(slots[start + element] is None for element in range(length)):
                host, merged = None, None
            elif host is not None and hosts[host]['start'] == start and hosts[host]['length'] == length:
                record, current = offsets(index, offset), hosts[host]['record']
                if not hosts[host]['steps']:
                    merged = record
                else:
                    merged = merge(current, record) if rider(record) else \
                        merge(record, current) if rider(current) else None
                if merged is None or not compatible(host, merged):
                    return False
            else:
                return False
            for cycle, key in prints[index]:
                owner = book.get(((time + cycle) % interval, key))
                if owner is not None and (host is None or owner != host or key[0] != 'broadcast'):
                    return False
            if not commit:
                return True
            if host is None:
                host = len(hosts)
                hosts.append({'start': start, 'length': length, 'steps': []})
                merged = offsets(index, offset)
                for element in range(length):
                    slots[start + element] = host
            hosts[host]['record'] = merged
            hosts[host]['steps'].append(index)
            for cycle, key in prints[index]:
                book[((time + cycle) % interval, key)] = host
            times[index] = time
            return True

        def compatible(host, merged):
            """Whether an instruction's fields leave its stream steps and
            setup what they need."""
            info = hosts[host]
            loads = merged['lmask'] or any(merged['r%d_mem' % n] for n in range(4))
            if info.get('setup') is not None and (merged['r0_mem'] or merged['lmask']):
                return False
            for n, group in info.get('streams', {}).items():
                if merged[asm2.LOAD_STREAM_CHANNELS[n] + '_mem'] or loads and (merged['ls'], merged['lr']) != group:
                    return False
            return True

        intervals = {0: [], 1: []}

        def stream_free(n, first, last):
            return all(last < start or first > end for start, end in intervals[n])

        def fill(index, earliest, allow_free, deadline):
            """Place a load of one word a PE as a load stream: an SSET on
            an instruction before its steps, then whole instructions after
            it whose elements take the words in turn."""
            stream = self.fills[index]
            words = stream['words']
            for time in range(earliest, min(deadline, 2 * interval - 1) + 1):
                offset, first = time // interval, time % interval
                group = (offset, stream['lr'])
                for n in (0, 1):
                    port = 1 if n == 0 else 0
                    # the setup, on the latest free instruction before the first step
                    setup = None
                    for slot in reversed(range(1, first)):
                        if not stream_free(n, slot, slot):
                            break
                        host = slots[slot]
                        if host is None and allow_free:
                            setup = ('new', slot)
                            break
                        if host is not None and hosts[host]['start'] == slot and \
                                hosts[host].get('setup') is None and not hosts[host].get('streams') and \
                                not hosts[host]['record']['r0_mem'] and not hosts[host]['record']['lmask'] and \
                                slot + hosts[host]['length'] < interval:
                            setup = (host, slot)
                            break
                    if setup is None:
                        continue
                    taken, keys, steps = 0, [], []
                    for slot in range(first, interval):
                        if taken == words or not stream_free(n, setup[1], slot):
                            break
                        host = slots[slot]
                        if host is None:
                            if not allow_free:
                                continue
                            length, record = 1, None
                        elif hosts[host]['start'] != slot:
                            continue
                        else:
                            length, record = hosts[host]['length'], hosts[host]['record']
                            info = hosts[host]
                            own_loads = record['lmask'] or any(record['r%d_mem' % m] for m in range(4))
                            if length > words - taken or n in info.get('streams', {}) or \
                                    info.get('setup') is not None or \
                                    record[asm2.LOAD_STREAM_CHANNELS[n] + '_mem'] or \
                                    any(other != group for other in info.get('streams', {}).values()) or \
                                    own_loads and (record['ls'], record['lr']) != group:
                                continue
                        wanted = []
                        for element in range(length):
                            cycle = offset * interval + slot + element
                            pe = taken + element + stream['moff']
                            wanted += [((cycle + 1) % interval, ('port', stream['memory'], port)),
                                       ((cycle + 5) % interval, ('capture', pe)),
                                       ((cycle + 5) % interval, ('broadcast', pe))]
                        if any(key in book for key in wanted) or len(set(wanted)) != len(wanted):
                            continue
                        keys += [(key, host if host is not None else ('new', slot)) for key in wanted]
                        steps.append((host if host is not None else ('new', slot), slot, length))
                        taken += length
                    if taken != words or offset * interval + steps[-1][1] + steps[-1][2] - 1 > deadline:
                        continue
                    # commit
                    made = {}

                    def instance(token):
                        if not isinstance(token, tuple):
                            return token
                        slot = token[1]
                        if slot not in made:
                            made[slot] = len(hosts)
                            hosts.append({'start': slot, 'length': 1, 'steps': [],
                                          'record': dict(asm2.DEFAULTS)})
                            slots[slot] = made[slot]
                        return made[slot]
                    hosts[instance(setup[0] if setup[0] != 'new' else setup)]['setup'] = (n, index)
                    for token, slot, length in steps:
                        hosts[instance(token)].setdefault('streams', {})[n] = group
                    for key, token in keys:
                        book[key] = ('stream', instance(token))
                    last = steps[-1][1] + steps[-1][2] - 1
                    intervals[n].append((setup[1], last))
                    times[index] = offset * interval + steps[0][1]
                    lengths[index] = last - steps[0][1] + 1
                    self.spans[index] = lengths[index]
                    stream.update(n=n, offset=offset)
                    return True
            return False

        def window(index, now):
            earliest = max([now, release.get(index, 0)] +
                           [times[p] + lengths[p] - 1 + d for p, d in self.needs[index]] +
                           [times[p] + lengths[p] - 1 + d - interval for p, d in carried_in[index] if p in times])
            latest = min([2 * interval - lengths[index]] +
                         [times[c] + interval - d - lengths[index] + 1 for c, d in carried_out[index] if c in times])
            return earliest, latest

        waiting = set(range(count))
        deferred = {}
        streamed_words = 0
        while waiting:
            ready = [index for index in waiting if all(p in times for p, _ in self.needs[index])]
            index = max(ready, key=lambda index: (height[index], -index))
            earliest, latest = window(index, 0)
            if index in self.fills:
                # a load stream waits until the hosts are placed, and its
                # users until `lead` after its earliest time, plus its share
                # of the words of the streams before it on two streams
                deferred[index] = earliest
                streamed_words += self.fills[index]['words']
                times[index], lengths[index] = earliest + self.lead + streamed_words // 2, 1
            elif not any(attempt(index, time, True) for time in range(earliest, latest + 1)):
                return index
            waiting.discard(index)
        users = {index: [] for index in deferred}
        for index, needs in enumerate(self.needs):
            for producer, distance in needs:
                if producer in users:
                    users[producer].append(times[index] - distance)
        for index, earliest in sorted(deferred.items(), key=lambda item: min(users[item[0]])):
            deadline = min(users[index])
            del times[index]
            if not fill(index, earliest, False, deadline) and not fill(index, earliest, True, deadline):
                return index
        return times, sorted(hosts, key=lambda host: host['start'])


def rounds(record):
    """An instruction of n outer rounds as n instructions of one round each,
    with the outer stride folded into every base."""
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(record['ni_sel'], record['ni'] + 1)
    outer_count = Code.length(record) // inner_count
    if outer_count == 1 or record['no_sel'] != asm2.CNT_CONST or 2 in (record['mmode'], record['lmode'],
                                                                        record['kmode']):
        return [record]
    pieces = []
    for outer in range(outer_count):
        piece = dict(record, no=0)
        for prefix in RF_FIELDS + ('r0', 'r1', 'r2', 'r3', 'w0', 'w1'):
            piece[prefix + '_base'] += outer * record[prefix + '_outer']
            piece[prefix + '_outer'] = 0
            if prefix[0] in 'rw' and len(prefix) == 2:
                piece[prefix + '_base'] %= 512
        pieces.append(piece)
    return pieces


def tiles(record):
    """A load of one word a PE by tiles (mask mode 3, one round) as one
    single-element load a tile, so that each can ride on a single command."""
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(record['ni_sel'], record['ni'] + 1)
    if record['pass_en'] or record['lmode'] != 3 or Code.length(record) != inner_count or \
            record['ni_sel'] != asm2.CNT_CONST:
        return [record]
    pieces = []
    for inner in range(inner_count):
        piece = dict(record, ni=0, lmode=0, lmask=index_mask(record['lmask'], 3, 0, inner))
        for prefix in ('laddr', 'r0', 'r1', 'r2', 'r3'):
            piece[prefix + '_base'] += inner * record[prefix + '_inner']
            piece[prefix + '_inner'] = 0
        pieces.append(piece)
    return pieces


def split_riders(body, loads=True):
    """The body with every step without a command of several rounds split
    into one step a round, so that it can pair with other riders, and with
    the loads by tiles split into one step a tile."""
    out = StageLoop()
    pieces = {}
    for index, (record, note, needs) in enumerate(zip(body.records, body.notes, body.needs)):
        parts = rounds(record) if rider(record) else [record]
        if loads and len(parts) == 1:
            parts = tiles(record)
        pieces[index] = []
        for number, part in enumerate(parts):
            out.records.append(part)
            out.notes.append(note if len(parts) == 1 else '%s, round %d' % (note, number))
            out.needs.append([(piece, distance) for producer, distance in needs for piece in pieces[producer]])
            pieces[index].append(len(out.records) - 1)
    return out


def load_stream(record):
    """The load stream that takes the place of a load of one word a PE by
    tiles: word j to PE j + offset, all at one capture address."""
    lanes = [lane for lane in range(2) if record['lmask'] & (LANE0, LANE1)[lane]]
    channel = 'r0' if lanes[0] == 0 else 'r1' if record['r1_mem'] else 'r2'
    return {'words': 4 * len(lanes), 'moff': 4 * lanes[0], 'lr': record['lr'],
            'memory': record[channel + '_mem'],
            'generator': read(asm2.MEM_NAMES[record[channel + '_mem']], record[channel + '_base'], inner=1,
                              stage=record[channel + '_stage']),
            'laddr': {part: record['laddr_' + part] for part in ('base', 'stage', 'inner', 'outer')}}


def streamed(record):
    return rider(record) and record['lmode'] == 3 and not record['pass_en'] and Code.length(record) == 4


class WordMap:
    """Stage words allocated by lifetime on a circle of two bodies: a group
    that names the own bank lives at its times, one that names the bank of
    the stage before at its times plus II, and two groups may share a word
    where these never meet."""

    def __init__(self, interval):
        self.interval = interval
        self.period = 2 * interval
        self.arcs = {track: [] for track in WORD_TRACKS}

    def free(self, track, start, length):
        for other, other_length in self.arcs[track]:
            if (start - other) % self.period < other_length or (other - start) % self.period < length:
                return False
        return True

    def take(self, base, size, start, end, code):
        length = end - start + 1
        shifted = (start + (self.interval if code == BEFORE else 0)) % self.period
        for track in range(base, base + size):
            self.arcs[track].append((shifted, length))

    def place(self, size, start, end, codes=(OWN, BEFORE)):
        """Address and stage code of a group of `size` words live from
        `start` to `end`, or None."""
        length = end - start + 1
        if length > self.period:
            return None
        for code in codes:
            shifted = (start + (self.interval if code == BEFORE else 0)) % self.period
            for base in range(WORD_TRACKS[0], WORD_TRACKS[-1] + 2 - size):
                if all(self.free(track, shifted, length) for track in range(base, base + size)):
                    self.take(base, size, start, end, code)
                    return base, code
        return None


RF_FIELDS = ('a', 'b', 'c', 'd', 'laddr', 'kaddr')
FIELD_MARGIN = {'a': LAST_READ, 'b': LAST_READ, 'c': LAST_READ, 'd': RF_WRITE_LANDS, 'laddr': 6, 'kaddr': 36}


def field_words(record, prefix):
    """Every address that an address generator takes at full size."""
    inner_count = {asm2.CNT_NX: 8, asm2.CNT_NU: 4}.get(record['ni_sel'], record['ni'] + 1)
    outer_count = Code.length(record) // inner_count
    base = record[prefix + '_base']
    return {base + inner * record[prefix + '_inner'] + outer * record[prefix + '_outer']
            for outer in range(outer_count) for inner in range(inner_count)}


def allocate(body, times, groups, interval, tries=4000):
    """Addresses and stage codes of the virtual groups, P(k) at its own
    words, or None when the words do not fit."""
    lives = {}
    p_words = set(range(P_ROW, P_VECTOR + 1))
    for index, record in enumerate(body.records):
        start = times[index]
        end = start + body.spans.get(index, Code.length(record)) - 1
        for prefix in RF_FIELDS:
            base = record[prefix + '_base']
            if prefix == 'kaddr' and not record['ksrc'] or prefix == 'laddr' and not record['lmask'] or \
                    prefix == 'd' and not record['wr']:
                continue
            words = field_words(record, prefix)
            if base >= VIRTUAL:
                name = [name for name, (first, size) in groups.items() if first <= base < first + size][0]
                first, size = groups[name]
                if not all(first <= word < first + size for word in words):
                    raise ValueError('%s leaves its words in %s' % (prefix, body.notes[index]))
                key, shift = name, 0
            elif record[prefix + '_stage'] in (OWN, BEFORE) and words & p_words:
                key, shift = 'P', interval if record[prefix + '_stage'] == BEFORE else 0
            else:
                continue
            low, high = lives.get(key, (None, None))
            low = start + shift if low is None else min(low, start + shift)
            high = max(high or 0, end + shift + FIELD_MARGIN[prefix])
            lives[key] = (low, high)
    names = sorted(name for name in lives if name != 'P')
    orders = [sorted(names, key=lambda name: -groups[name][1] * (lives[name][1] - lives[name][0])),
              sorted(names, key=lambda name: lives[name][0]),
              sorted(names, key=lambda name: -(lives[name][1] - lives[name][0])),
              sorted(names, key=lambda name: (-groups[name][1], lives[name][0]))]
    # then orders drawn at random, the same at every run
    shuffle = random.Random(interval)
    for _ in range(tries):
        orders.append(shuffle.sample(names, len(names)))
    for order in orders:
        for codes in ((OWN, BEFORE), (BEFORE, OWN)):
            words = WordMap(interval)
            low, high = lives['P']
            words.take(P_ROW, P_VECTOR + 1 - P_ROW, low, high, OWN)
            placed = {'P': (P_ROW, OWN)}
            for name in order:
                spot = words.place(groups[name][1], *lives[name], codes=codes)
                if spot is None:
                    break
                placed[name] = spot
            else:
                return placed, lives
    return None


def remap(record, groups, placed):
    out = dict(record)
    for prefix in RF_FIELDS:
        base = record[prefix + '_base']
        if base < VIRTUAL:
            continue
        name = [name for name, (first, size) in groups.items() if first <= base < first + size][0]
        address, code = placed[name]
        out[prefix + '_base'] = address + base - groups[name][0]
        out[prefix + '_stage'] = code
    return out


# II, release of the reads of P(k+1), loads split by tiles, the update's
# loads as load streams and the lead of the streams' users, as found by
# factor_search()
FACTOR_LOOP = (553, 80, False, False, 0)
STREAM_LOOP = (585, 40, False, True, 96)
LOOPS = {False: FACTOR_LOOP, True: STREAM_LOOP}
FACTOR_STREAMS = False
PLACED_LOOPS = {}


def factor_loop(choices, loads=True, streams=False, lead=40):
    """The factor stage with two stages in flight at the first of the
    `choices` (II and release of the reads of P(k+1)) that places its steps
    and words: the steps, their times, the body's instructions and the word
    map, or None."""
    words, groups = virtual_words()
    body = StageLoop()
    factor_steps(body, words)
    body = split_riders(body, loads)
    if streams:
        body.fills = {index: load_stream(record) for index, record in enumerate(body.records) if streamed(record)}
        body.lead = lead

    # P(k) and mu reach the next stage
    p_words = set(range(P_ROW, P_VECTOR + 1))
    writes_p, reads_p, mu = [], [], []
    for index, record in enumerate(body.records):
        for prefix in RF_FIELDS:
            if record[prefix + '_base'] >= VIRTUAL or not field_words(record, prefix) & p_words:
                continue
            stage = record[prefix + '_stage']
            if prefix in ('d', 'kaddr') and stage == OWN:
                writes_p.append((index, EIGHT_CAPTURE if prefix == 'kaddr' else RF_DISTANCE))
            elif stage == BEFORE:
                reads_p.append(index)
        if record['d_base'] == MU and record['d_stage'] == asm2.STAGE_NONE and record['wr']:
            mu.append(index)
    for producer, distance in writes_p:
        for consumer in reads_p:
            body.carry(producer, consumer, distance)
    for consumer in reads_p:
        for producer, _ in writes_p:
            body.carry(consumer, producer, 0)
    for producer in mu:
        for consumer in mu:
            body.carry(producer, consumer, RF_DISTANCE)

    height = body.priorities()
    reads_p.sort(key=lambda index: -height[index])

    # the reads of P(k+1) wait for `release`, so that the chain from them
    # to P(k) does not also hold the update
    # and a second schedule holds back each step that needs nothing (the
    # clears) until just before its first user in the first schedule
    sources = [index for index, needs in enumerate(body.needs) if not needs]
    users = {index: [] for index in sources}
    for index, needs in enumerate(body.needs):
        for producer, distance in needs:
            if producer in users:
                users[producer].append((index, distance))
    for interval, release in choices:
        body.release = {index: release + height[reads_p[0]] - height[index] for index in reads_p}
        first = body.schedule(interval)
        if isinstance(first, int):
            continue
        for scheduled in (first, body.schedule(interval, late(first[0], users, body))):
            if isinstance(scheduled, int):
                continue
            times, hosts = scheduled
            allocated = allocate(body, times, groups, interval)
            if allocated is None:
                continue
            placed, lives = allocated
            return {'interval': interval, 'release': release, 'body': body, 'times': times, 'hosts': hosts,
                    'groups': groups, 'placed': placed, 'lives': lives}
    return None


def late(times, users, body):
    """Release times that hold each step in `users` back to just before the
    earliest of its users in `times`."""
    out = dict(body.release)
    for index, needs in users.items():
        if not needs:
            continue
        length = Code.length(body.records[index])
        out[index] = max(0, min(times[user] - distance for user, distance in needs) - length + 1)
    return out


def factor_search(intervals, releases=range(0, 320, 20), loads=False, streams=False, leads=(40,)):
    """The loop of the least II in `intervals` that places, trying each
    release of the reads of P(k+1) and each lead in turn."""
    for interval in intervals:
        for lead in leads:
            loop = factor_loop([(interval, release) for release in releases], loads, streams, lead)
            if loop is not None:
                return loop
    return None


def word_map(loop):
    """Rows of the stage words: group, words, address, stage code, first
    and last cycle of the stage in which they are live."""
    rows = []
    for name, (address, code) in sorted(loop['placed'].items(), key=lambda item: (item[1][0], item[0])):
        size = P_VECTOR + 1 - P_ROW if name == 'P' else loop['groups'][name][1]
        rows.append((name, size, address, {OWN: 'OWN', BEFORE: 'BEFORE'}[code]) + loop['lives'][name])
    return rows


LOAD_CAPTURE = 7                # a load capture lands 6 after its element


def with_streams(host, fills):
    """A body instruction with its load stream steps and setup."""
    record = dict(host['record'])
    loads = record['lmask'] or any(record['r%d_mem' % n] for n in range(4))
    for n, (offset, load_range) in host.get('streams', {}).items():
        record['lstep'] |= 1 << n
        if not loads:
            record['ls'], record['lr'] = offset, load_range
    if host.get('setup'):
        n, index = host['setup']
        stream = fills[index]
        record.update(ctl=asm2.CTL_SSET, arg=asm2.stream_arg(load=n, moff=stream['moff']),
                      target=asm2.stream_target(stream['words']), lmask=0, lmode=1)
        for part, value in stream['generator'].items():
            record['r0_' + part] = value
        for part, value in stream['laddr'].items():
            record['laddr_' + part] = value
    return record


def factor_stage_in_flight(code, loop=None):
    """The factor sweep's loop with two stages in flight: N + 1 bodies of II
    cycles, stage i at offset 0 and stage i + 1 at offset 1."""
    if loop is None:
        setting = LOOPS[FACTOR_STREAMS]
        if setting not in PLACED_LOOPS:
            interval, release, loads, streams, lead = setting
            PLACED_LOOPS[setting] = factor_loop([(interval, release)], loads, streams, lead)
        loop = PLACED_LOOPS[setting]
    interval, body, hosts = loop['interval'], loop['body'], loop['hosts']

    # every action of the code before has landed before the first body
    ready = max(start + Code.length(record) - 1 + latest_action(record)
                for start, record in zip(code.starts, code.records))
    for record in asm2.wait(ready - code.cycle):
        code.emit(record, 'wait')

    first = len(code.records)
    now = 0
    drain = 0
    for host in hosts:
        for record in asm2.wait(host['start'] - now):
            code.emit(record, 'wait')
        record = remap(with_streams(host, body.fills), loop['groups'], loop['placed'])
        for index in host['steps']:
            step = remap(body.records[index], loop['groups'], loop['placed'])
            if loop['times'][index] >= interval:
                drain = max(drain, host['start'] + host['length'] - 1 + latest_action(step) - interval)
        notes = [body.notes[index] for index in host['steps']]
        if host.get('setup'):
            notes.append('stream setup: ' + body.notes[host['setup'][1]])
        if host.get('streams'):
            notes.append('load stream steps')
        code.emit(record, '; '.join(notes))
        now = host['start'] + host['length']
    for record in asm2.wait(interval - now):
        code.emit(record, 'wait')
    for index, stream in body.fills.items():
        if loop['times'][index] >= interval:
            drain = max(drain, loop['times'][index] + body.spans[index] + LOAD_CAPTURE - 2 * interval)
    if code.records[first]['ctl'] or code.records[-1]['ctl']:
        raise ValueError('a stream setup on the first or last instruction of the body')
    code.records[first] = dict(code.records[first], ctl=asm2.CTL_KSET,
                               arg=asm2.loop_arg(True, 2, asm2.START_FIRST, *FACTOR_BANKS))
    code.records[-1] = dict(code.records[-1], ctl=asm2.CTL_KLOOP)
    last = len(code.records) - 1
    # the last body's stores and captures land after it
    for record in asm2.wait(drain):
        code.emit(record, 'wait for the last stage')
    return last


def mu_sum(code):
    """mu = (sum of s lambda) / (2 N (nx + nu)) into S0."""
    total = code.op('sum of the mu parts', mask=ALL, asel=1, b=rf(MU), csel=asm2.CSEL_ZERO, ps=1,
                    ksrc=asm2.KSRC_EIGHT, kmask=1, kaddr=rf(MU_TOTAL))
    return code.op('mu = sum x count into S0', [(total, EIGHT_CAPTURE)], mask=1, a=rf(COUNT), b=rf(MU_TOTAL),
                   csel=asm2.CSEL_ZERO, ps=1, sen=1, ssrc=asm2.SRC_LANE0, sidx=0)


def factor_sweep(code, in_flight=2):
    terminal_stage(code)
    if in_flight == 2:
        factor_stage_in_flight(code)
    else:
        factor_stage(code)
    return mu_sum(code)
