# ============================================================================
# program2.py
# Correction-solve program for the instruction set of 7.9
# ============================================================================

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

OWN, BEFORE, AFTER = asm2.STAGE_OWN, asm2.STAGE_BEFORE, asm2.STAGE_AFTER
FACTOR_BANKS = (2, 48)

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

# a factor stage's own bank (stage code OWN)
P_ROW = 32                      # row g of A'PA + Q + D, then of P(k), 8 words
P_VECTOR = 40                   # e(g), then p(k)(g)
T_ROW = 41                      # T(g, col), col 0..11, then P(k+1) c(k) and w
PC = 53
W = 54
G_ROW = 55                      # row g of [B(k) A(k)], 12 words
F_ROW = 67                      # B'PA(j, g), then F(g, j), then the gains
D_X, G_X, D_U, G_U = 71, 72, 73, 74
H_ADDEND, E_ADDEND = 75, 76     # D + R(a, a) in PE 4 + a, D + Q(s, s) in PE s

# a factor stage's work in the bank of the stage before it (stage code BEFORE),
# free once T and w are formed
H_WORK = 41                     # H(a, b) at 41 + 4a + b, then L' in place
Y = 57                          # h, then L^-1 h, then kff
ROOTS = 61                      # sqrt(d(j)) at 61 + 2j, 1/d(j) at 62 + 2j
INVERSE_ROOT = 69               # 1/l(j)
INVERSE = 36                    # column p of H^-1 in PE p < 4

# update scratch in the own bank, before T
UPDATE = 41
U_Z, U_NEWTON, U_LAMBDA_L, U_LAMBDA_U, U_STEP_L, U_STEP_U, U_LINEAR = range(UPDATE, UPDATE + 7)
(U_MOVE, U_Z_NEW, U_NEG_L, U_NEG_U, U_LAMBDA_L_NEW, U_LAMBDA_U_NEW, U_FLOOR_L, U_FLOOR_U,
 U_PRODUCT_L, U_PRODUCT_U, U_RECIP_L, U_RECIP_U, U_N_L, U_N_U, U_TERM_L, U_TERM_U,
 U_DIAGONAL) = range(UPDATE + 7, UPDATE + 24)

# ---------------------------------------------------------------- SRAM map (memory map 5.4 and 5.6)
DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = 'dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1'
SLOT = 24                       # words of a slot in itr1


def own(address, **strides):
    return rf(address, stage=OWN, **strides)


def before(address, **strides):
    return rf(address, stage=BEFORE, **strides)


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
            self.after(index, distance)
        return self.emit(instruction(**fields), note)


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


def tile_loads(code, note, memory, base, stage, target, lanes=(0, 1), load_range=0, needs=()):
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
    return code.op(note, needs, inner=4, bc=bc, lmask=mask, lmode=3, laddr=own(target), lr=load_range,
                   **channels)


def pass_stores(code, note, word, memory, base, stage, lanes=(0, 1), size=asm2.SIZE_STATE, pass_range=0,
                needs=()):
    """A word of every PE of the lanes to SRAM, one lane at a time, tile by
    tile, through the lane sum."""
    out = []
    for lane in lanes:
        out.append(code.op('%s, lane %d' % (note, lane), needs, inner=4, bsel=1, size=size, pr=pass_range,
                           pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=own(word),
                           w0=write(memory, asm2.SRC_LANE0 + lane, base + 4 * lane, inner=1, stage=stage)))
    return out


def update_round(code, kind, diagonal_word, linear_word, terminal=False):
    """Step, slacks, duals, reciprocals, mu and barrier terms of one round of
    the stage i: D goes to `diagonal_word` and g to `linear_word` of the own
    bank."""
    r = Round(kind)
    if terminal:
        r.range = asm2.RANGE_ALWAYS
    slot_base = (SLOT * r.slot) % 512
    element = r.offset

    # loads
    def load(note, memory, base, stride, target):
        return tile_loads(code, note, memory, base % 512, stride, target, r.lanes, r.range)

    z = load('load z', ITR0, element, 12, U_Z)
    newton = load('load the Newton point', ITR0, 120 + element, 12, U_NEWTON)
    lam_l = load('load lambda_l', ITR1, slot_base + element, SLOT, U_LAMBDA_L)
    lam_u = load('load lambda_u', ITR1, slot_base + 12 + element, SLOT, U_LAMBDA_U)
    step_l = load('load the dual step of the lower bound', ITR1, 240 + slot_base + element, SLOT, U_STEP_L)
    step_u = load('load the dual step of the upper bound', ITR1, 252 + slot_base + element, SLOT, U_STEP_U)
    linear = load('load q' if kind == 'x' else 'load r', CTG1, 360 + 12 * r.slot + element, 12, U_LINEAR)

    # step and slacks
    alpha = dict(bsel=1, bc=asm2.BC_SCALAR, sx=SX_ALPHA)
    move = code.op('Newton point - z', [(z, LOAD_DISTANCE), (newton, LOAD_DISTANCE)],
                   **r.command(neg=1, asel=1, b=own(U_Z), c=own(U_NEWTON), d=own(U_MOVE), wr=1))
    z_new = code.op('z + alpha (Newton point - z)', [(move, RF_DISTANCE)],
                    **r.command(a=own(U_MOVE), c=own(U_Z), d=own(U_Z_NEW), wr=1, **alpha))
    lambda_l = code.op('lambda_l + alpha step_l', [(lam_l, LOAD_DISTANCE), (step_l, LOAD_DISTANCE)],
                       **r.command(a=own(U_STEP_L), c=own(U_LAMBDA_L), d=own(U_LAMBDA_L_NEW), wr=1, **alpha))
    lambda_u = code.op('lambda_u + alpha step_u', [(lam_u, LOAD_DISTANCE), (step_u, LOAD_DISTANCE)],
                       **r.command(a=own(U_STEP_U), c=own(U_LAMBDA_U), d=own(U_LAMBDA_U_NEW), wr=1, **alpha))
    negated_l = code.op('low - z', [(z_new, RF_DISTANCE)],
                        **r.command(neg=1, asel=1, b=own(U_Z_NEW), c=rf(r.low), d=own(U_NEG_L), wr=1))
    negated_u = code.op('z - high',
                        **r.command(neg=1, asel=1, b=rf(r.high), c=own(U_Z_NEW), d=own(U_NEG_U), wr=1))

    # floored slacks, then floor x lambda
    floor = dict(bsel=0, csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_FLOOR)
    floor_l = code.op('min(low - z, -floor)', [(negated_l, RF_DISTANCE)],
                      **r.command(op=asm2.PE_MIN, b=own(U_NEG_L), d=own(U_FLOOR_L), wr=1, **floor))
    floor_u = code.op('min(z - high, -floor)', [(negated_u, RF_DISTANCE)],
                      **r.command(op=asm2.PE_MIN, b=own(U_NEG_U), d=own(U_FLOOR_U), wr=1, **floor))
    product_l = code.op('floored lower slack x lambda_l', [(floor_l, RF_DISTANCE)],
                        **r.command(neg=1, a=own(U_FLOOR_L), b=own(U_LAMBDA_L_NEW), csel=asm2.CSEL_ZERO,
                                    d=own(U_PRODUCT_L), wr=1))
    product_u = code.op('floored upper slack x lambda_u', [(floor_u, RF_DISTANCE)],
                        **r.command(neg=1, a=own(U_FLOOR_U), b=own(U_LAMBDA_U_NEW), csel=asm2.CSEL_ZERO,
                                    d=own(U_PRODUCT_U), wr=1))
    mu_l = code.op('mu + s_l lambda_l',
                   **r.command(neg=1, a=own(U_NEG_L), b=own(U_LAMBDA_L_NEW), c=rf(MU), d=rf(MU), wr=1))
    mu_u = code.op('mu + s_u lambda_u', [(mu_l, RF_DISTANCE)],
                   **r.command(neg=1, a=own(U_NEG_U), b=own(U_LAMBDA_U_NEW), c=rf(MU), d=rf(MU), wr=1))

    # reciprocals, a PE at a time: the pivot result goes back to its PE and to itr1
    recips = []
    for side, (product, target, word) in enumerate(((product_l, U_RECIP_L, 240), (product_u, U_RECIP_U, 252))):
        for lane in r.lanes:
            recips.append(code.op('1 / (s lambda), side %d, lane %d' % (side, lane),
                                  [(product, RF_DISTANCE)], inner=4, bsel=1, size=r.size, pr=r.range,
                                  pass_en=1 << lane, pass_tile=(0, 0), pass_step=1,
                                  b=own(U_PRODUCT_L + side), pop=asm2.POP_RECIP, psrc=lane,
                                  ksrc=asm2.KSRC_RECIP, kmask=LANE0 if lane == 0 else LANE1, kmode=3,
                                  kaddr=own(target),
                                  w0=write(ITR1, asm2.SRC_RECIP, (word + slot_base + element + 4 * lane) % 512,
                                           inner=1, stage=SLOT)))

    # n, D and g
    n_l = code.op('n_l = lambda_l / (s_l lambda_l)', [(recips[len(r.lanes) - 1], PIVOT_CAPTURE)],
                  **r.command(a=own(U_LAMBDA_L_NEW), b=own(U_RECIP_L), csel=asm2.CSEL_ZERO, d=own(U_N_L), wr=1))
    n_u = code.op('n_u', [(recips[-1], PIVOT_CAPTURE)],
                  **r.command(a=own(U_LAMBDA_U_NEW), b=own(U_RECIP_U), csel=asm2.CSEL_ZERO, d=own(U_N_U), wr=1))
    term_l = code.op('lambda_l n_l', [(n_l, RF_DISTANCE)],
                     **r.command(a=own(U_LAMBDA_L_NEW), b=own(U_N_L), csel=asm2.CSEL_ZERO, d=own(U_TERM_L), wr=1))
    term_u = code.op('lambda_u n_u', [(n_u, RF_DISTANCE)],
                     **r.command(a=own(U_LAMBDA_U_NEW), b=own(U_N_U), csel=asm2.CSEL_ZERO, d=own(U_TERM_U), wr=1))
    diagonal = code.op('D', [(term_u, RF_DISTANCE)],
                       **r.command(asel=1, b=own(U_TERM_L), c=own(U_TERM_U), d=own(diagonal_word), wr=1))
    linear_term = code.op('g = linear - D z', [(diagonal, RF_DISTANCE)],
                          **r.command(neg=1, a=own(diagonal_word), b=own(U_Z_NEW), c=own(U_LINEAR),
                                      d=own(linear_word), wr=1))

    # stores of the new iterate and duals
    def store(note, word, memory, base, stride):
        return pass_stores(code, note, word, memory, base % 512, stride, r.lanes, r.size, r.range,
                           [(z_new, RF_DISTANCE)])

    stores = store('store z', U_Z_NEW, ITR0, element, 12)
    stores += store('store lambda_l', U_LAMBDA_L_NEW, ITR1, slot_base + element, SLOT)
    stores += store('store lambda_u', U_LAMBDA_U_NEW, ITR1, slot_base + 12 + element, SLOT)
    return {'diagonal': diagonal, 'linear': linear_term, 'mu': mu_u, 'stores': stores}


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


def factor_stage(code):
    """One stage k of the factor sweep, with the update of x(k) and u(k), for
    a loop that runs down from N - 1 to 0 with one stage in flight."""
    states = asm2.RANGE_STATE_STAGES
    inputs = asm2.RANGE_STAGES
    every = dict(mask=ALL, size=asm2.SIZE_NONE, cr=inputs)
    zero = dict(asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO, wr=1)
    first = code.op('D, g and addends = +0 in every PE', ctl='KSET', loop=(True, 1, asm2.START_FIRST) + FACTOR_BANKS,
                    inner=6, d=own(D_X, inner=1), **dict(every, **zero))
    roots_clear = code.op('square roots and reciprocals = +0', inner=8, d=before(ROOTS, inner=1),
                          **dict(every, **zero))

    # update of the stage's elements
    x_round = update_round(code, 'x', D_X, G_X)
    u_round = update_round(code, 'u', D_U, G_U)
    h_addend = code.op('D + R(a, a) in PE 4 + a', [(u_round['diagonal'], RF_DISTANCE)],
                       mask=LANE1, size=asm2.SIZE_INPUT_LANE1, cr=inputs, asel=1, b=own(D_U), c=rf(R_ROW),
                       d=own(H_ADDEND), wr=1)
    e_addend = code.op('D + Q(s, s) in PE s', [(x_round['diagonal'], RF_DISTANCE)],
                       **state_round(cr=states, asel=1, b=own(D_X), c=rf(Q_ROW), d=own(E_ADDEND), wr=1))

    # T = P(k+1) [B A] by rows, each PE keeping its own row of [B A]
    clear = code.op('T = -0', inner=12, **state_round(cr=inputs, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO,
                                                      csel=asm2.CSEL_ZERO, d=own(T_ROW, inner=1), wr=1))
    products = []
    for half, memory in ((0, DYN0), (1, DYN1)):
        products.append(code.op(
            'T += P(k+1)(g, l) [B A](l, col), rows %d to %d' % (4 * half, 4 * half + 3),
            [(clear, RF_DISTANCE)], outer=4, inner=12,
            **state_round(cr=inputs, a=before(P_ROW + 4 * half, outer=1), bsel=1, bc=asm2.BC_READ,
                          c=own(T_ROW, inner=1), d=own(T_ROW, inner=1), wr=1, lr=inputs,
                          r0=read(memory, 0, inner=1, outer=12, stage=48),
                          lmask=0, lmode=2, moff=4 * half, laddr=own(G_ROW, inner=1))))

    # P(k+1) c(k), then w, in a chain of its own
    chain = None
    for l in range(8):
        needs = [(chain, RF_DISTANCE)] if chain is not None else [(clear, 0)]
        chain = code.op('P(k+1)(g, %d) c(k)(%d)' % (l, l), needs,
                        **state_round(cr=inputs, a=before(P_ROW + l), bsel=1, bc=asm2.BC_READ,
                                      csel=asm2.CSEL_RF if l else asm2.CSEL_ZERO, c=own(PC), d=own(PC), wr=1,
                                      lr=inputs, r0=read(ITR0, 248 + l, stage=8)))
    w = code.op('w = P(k+1) c(k) + p(k+1)', [(chain, RF_DISTANCE)],
                **state_round(cr=inputs, asel=1, b=own(PC), c=before(P_VECTOR), d=own(W), wr=1))
    t_done = [(products[1], RF_DISTANCE), (products[0], RF_DISTANCE)]

    # eight-input sums, each entry captured by the PEs that use it
    eight = dict(ksrc=asm2.KSRC_EIGHT)
    sums = []
    for a in range(4):
        sums.append(sum_row(code, 'H(%d, %d)' % (a, a), t_done + [(h_addend, RF_DISTANCE)], cr=inputs,
                            a=own(G_ROW + a), b=own(T_ROW + a), csel=asm2.CSEL_ADDEND, add_pe=4 + a,
                            c=own(H_ADDEND), kmask=ALL, kaddr=before(H_WORK + 5 * a), **eight))
        if a < 3:
            sums.append(sum_row(code, 'H(%d, b), b > %d' % (a, a), inner=3 - a, cr=inputs,
                                a=own(G_ROW + a), b=own(T_ROW + a + 1, inner=1), csel=asm2.CSEL_ADDEND,
                                add_pe=4 + a, c=rf(R_ROW + 1, inner=1), kmask=ALL,
                                kaddr=before(H_WORK + 5 * a + 1, inner=1), **eight))
    sums.append(sum_row(code, 'h', [(w, RF_DISTANCE), (u_round['linear'], RF_DISTANCE)], inner=4, cr=inputs,
                        a=own(G_ROW, inner=1), b=own(W), csel=asm2.CSEL_ADDEND, add_pe=4, add_step=1,
                        c=own(G_U), kmask=ALL, kaddr=before(Y, inner=1), **eight))
    sums.append(sum_row(code, "B'PA", outer=4, inner=8, cr=states, a=own(G_ROW, outer=1),
                        b=own(T_ROW + 4, inner=1), csel=asm2.CSEL_ZERO, kmask=0, kmode=1,
                        kaddr=own(F_ROW, outer=1), **eight))
    for s in range(8):
        sums.append(sum_row(code, "A'PA(%d, %d)" % (s, s), [(e_addend, RF_DISTANCE)], cr=states,
                            a=own(G_ROW + 4 + s), b=own(T_ROW + 4 + s), csel=asm2.CSEL_ADDEND, add_pe=s,
                            c=own(E_ADDEND), kmask=1 << s, kaddr=own(P_ROW + s), **eight))
        if s < 7:
            sums.append(sum_row(code, "A'PA(%d, b), b > %d" % (s, s), inner=7 - s, cr=states,
                                a=own(G_ROW + 4 + s), b=own(T_ROW + 5 + s, inner=1), csel=asm2.CSEL_ADDEND,
                                add_pe=s, c=rf(Q_ROW + 1, inner=1), kmask=1 << s, kmode=1, moff=s + 1,
                                kmirror=1, kx=2 * s + 1, kx_step=1, kaddr=own(P_ROW), **eight))
    sums.append(sum_row(code, 'e', [(x_round['linear'], RF_DISTANCE)], inner=8, cr=states,
                        a=own(G_ROW + 4, inner=1), b=own(W), csel=asm2.CSEL_ADDEND, add_pe=0, add_step=1,
                        c=own(G_X), kmask=0, kmode=1, kaddr=own(P_VECTOR), **eight))
    sums_done = [(sums[-1], EIGHT_CAPTURE)]

    # H = L L' in every PE, with y = L^-1 h and the state rows F = (L^-1 M)'
    rows = dict(mask=ALL, size=asm2.SIZE_STATE, cr=states)
    last_trailing = None
    scaled = []
    for j in range(4):
        needs = sums_done + [(roots_clear, RF_DISTANCE)]
        if last_trailing is not None:
            needs.append((last_trailing, RF_DISTANCE))
        pivot = code.op('pivot %d: square root and reciprocal' % j, needs, bsel=1, size=asm2.SIZE_INPUT_LANE0,
                        pr=inputs, pass_en=1, pass_tile=(j, 0), b=before(H_WORK + 5 * j), pop=asm2.POP_BOTH,
                        psrc=asm2.PSRC_LANE0, ksrc=asm2.KSRC_BOTH, kmask=ALL, kaddr=before(ROOTS + 2 * j))
        inverse_root = code.op('1/l(%d) = sqrt(d) / d' % j, [(pivot, BOTH_CAPTURE)],
                               a=before(ROOTS + 2 * j), b=before(ROOTS + 2 * j + 1), csel=asm2.CSEL_ZERO,
                               d=before(INVERSE_ROOT + j), wr=1, **every)
        scale = [(inverse_root, RF_DISTANCE)]
        u_row = None
        if j < 3:
            u_row = code.op("row %d of L'" % j, scale, inner=3 - j, a=before(H_WORK + 5 * j + 1, inner=1),
                            b=before(INVERSE_ROOT + j), csel=asm2.CSEL_ZERO,
                            d=before(H_WORK + 5 * j + 1, inner=1), wr=1, **every)
        y_scale = code.op('y(%d) / l(%d)' % (j, j), scale, a=before(Y + j), b=before(INVERSE_ROOT + j),
                          csel=asm2.CSEL_ZERO, d=before(Y + j), wr=1, **every)
        f_scale = code.op('F(g, %d) / l(%d)' % (j, j), scale, a=own(F_ROW + j), b=before(INVERSE_ROOT + j),
                          csel=asm2.CSEL_ZERO, d=own(F_ROW + j), wr=1, **rows)
        scaled.append((y_scale, f_scale))
        if j < 3:
            for a in range(j + 1, 4):
                last_trailing = code.op('trailing row %d after pivot %d' % (a, j), [(u_row, RF_DISTANCE)],
                                        inner=4 - a, neg=1, a=before(H_WORK + 4 * j + a),
                                        b=before(H_WORK + 4 * j + a, inner=1), c=before(H_WORK + 5 * a, inner=1),
                                        d=before(H_WORK + 5 * a, inner=1), wr=1, **every)
            code.op('y(a) after pivot %d' % j, [(u_row, RF_DISTANCE), (y_scale, RF_DISTANCE)], inner=3 - j,
                    neg=1, a=before(H_WORK + 5 * j + 1, inner=1), b=before(Y + j), c=before(Y + j + 1, inner=1),
                    d=before(Y + j + 1, inner=1), wr=1, **every)
            code.op('F(g, jj) after pivot %d' % j, [(u_row, RF_DISTANCE), (f_scale, RF_DISTANCE)],
                    inner=3 - j, neg=1, a=before(H_WORK + 5 * j + 1, inner=1), b=own(F_ROW + j),
                    c=own(F_ROW + j + 1, inner=1), d=own(F_ROW + j + 1, inner=1), wr=1, **rows)

    # P(k) = A'PA + Q + D - F F' and p(k) = e - F y, by passes of F(s, j)
    last_update = None
    for j in range(4):
        needs = [(scaled[j][1], RF_DISTANCE), (scaled[j][0], RF_DISTANCE)]
        if last_update is not None:
            needs.append((last_update, RF_DISTANCE))
        lane0 = code.op('pass F(s, %d), s = 0 to 3' % j, needs, inner=4, bsel=1, size=asm2.SIZE_STATE, pr=states,
                        pass_en=1, pass_tile=(0, 0), pass_step=1, b=own(F_ROW + j))
        code.op('pass F(s, %d), s = 4 to 7' % j, inner=4, bsel=1, size=asm2.SIZE_STATE, pr=states,
                pass_en=2, pass_tile=(0, 0), pass_step=1, b=own(F_ROW + j))
        for record in asm2.wait(code.starts[lane0] + LANE_CAPTURE - 1 - code.cycle):
            code.emit(record, 'wait')
        for lane in range(2):
            last_update = code.op('P(g, s) -= F(g, %d) F(s, %d), lane %d' % (j, j, lane), inner=4, neg=1,
                                  a=own(F_ROW + j), bsel=1, bc=asm2.BC_LANE0 + lane,
                                  c=own(P_ROW + 4 * lane, inner=1), d=own(P_ROW + 4 * lane, inner=1), wr=1,
                                  **rows)
        code.op('p(g) -= F(g, %d) y(%d)' % (j, j), neg=1, a=own(F_ROW + j), b=before(Y + j),
                c=own(P_VECTOR), d=own(P_VECTOR), wr=1, **rows)

    # back substitution with L': gains in place of F, kff in place of y, and
    # the columns of H^-1 in PEs 0 to 3
    lane0_rows = dict(mask=LANE0, size=asm2.SIZE_NONE, cr=inputs)
    previous = [(last_update, RF_DISTANCE)]
    for j in range(4):
        source = rf(IDENTITY + j) if j == 0 else before(INVERSE + j)
        previous = [(code.op('H^-1 column: x(%d) / l(%d)' % (j, j), previous, a=source,
                             b=before(INVERSE_ROOT + j), csel=asm2.CSEL_ZERO, d=before(INVERSE + j), wr=1,
                             **lane0_rows), RF_DISTANCE)]
        if j < 3:
            previous = [(code.op('H^-1 column: x(a) after %d' % j, previous, inner=3 - j, neg=1,
                                 a=before(H_WORK + 5 * j + 1, inner=1), b=before(INVERSE + j),
                                 c=rf(IDENTITY + j + 1, inner=1) if j == 0 else before(INVERSE + j + 1, inner=1),
                                 d=before(INVERSE + j + 1, inner=1), wr=1, **lane0_rows), RF_DISTANCE)]
    targets = (('gains', own, F_ROW, rows), ('kff', before, Y, every), ('H^-1', before, INVERSE, lane0_rows))
    for j in reversed(range(4)):
        for i in range(j + 1, 4):
            for name, bank, base, group in targets:
                previous = [(code.op('%s: out(%d) -= L(%d, %d) out(%d)' % (name, j, i, j, i), previous, neg=1,
                                     a=before(H_WORK + 4 * j + i), b=bank(base + i), c=bank(base + j),
                                     d=bank(base + j), wr=1, **group), RF_DISTANCE - 2)]
        for name, bank, base, group in targets:
            previous = [(code.op('%s: out(%d) / l(%d)' % (name, j, j), previous, a=bank(base + j),
                                 b=before(INVERSE_ROOT + j), csel=asm2.CSEL_ZERO, d=bank(base + j), wr=1,
                                 **group), RF_DISTANCE - 2)]

    # stores: K(k)' rows 0 to 5 in ctg0 and 6, 7 in ctg1, kff(k), H(k)^-1 by columns
    stores = dict(bsel=1, pass_step=1)
    after_back = [(code.records.__len__() - 1, RF_DISTANCE)]
    code.op("store K' rows 0 to 3", after_back, outer=4, inner=4, size=asm2.SIZE_STATE, pr=states, pass_en=1,
            pass_tile=(0, 0), b=own(F_ROW, outer=1), w0=write(CTG0, asm2.SRC_LANE0, 0, inner=4, outer=1, stage=24),
            **stores)
    code.op("store K' rows 4 and 5", outer=4, inner=2, size=asm2.SIZE_STATE, pr=states, pass_en=2,
            pass_tile=(0, 0), b=own(F_ROW, outer=1), w0=write(CTG0, asm2.SRC_LANE1, 16, inner=4, outer=1, stage=24),
            **stores)
    code.op("store K' rows 6 and 7", outer=4, inner=2, size=asm2.SIZE_STATE, pr=states, pass_en=2,
            pass_tile=(0, 2), b=own(F_ROW, outer=1), w0=write(CTG1, asm2.SRC_LANE1, 240, inner=4, outer=1, stage=8),
            **stores)
    code.op('store kff', inner=4, pr=inputs, pass_en=1, pass_tile=(0, 0), bsel=1, b=before(Y, inner=1),
            w0=write(CTG1, asm2.SRC_LANE0, 0, inner=1, stage=4))
    last = code.op('store H^-1 by columns', outer=4, inner=4, pr=inputs, pass_en=1, pass_tile=(0, 0),
                   b=before(INVERSE, outer=1), w0=write(CTG1, asm2.SRC_LANE0, 40, inner=4, outer=1, stage=16),
                   **stores)
    code.records[last]['ctl'] = asm2.CTL_KLOOP
    return last


def mu_sum(code):
    """mu = (sum of s lambda) / (2 N (nx + nu)) into S0."""
    total = code.op('sum of the mu parts', mask=ALL, asel=1, b=rf(MU), csel=asm2.CSEL_ZERO, ps=1)
    for record in asm2.wait(EIGHT_CAPTURE - 2):
        code.emit(record, 'wait')
    return code.op('mu = sum x count into S0', mask=1, a=rf(COUNT), bsel=1, bc=asm2.BC_EIGHT,
                   csel=asm2.CSEL_ZERO, ps=1, sen=1, ssrc=asm2.SRC_LANE0, sidx=0)


def factor_sweep(code):
    terminal_stage(code)
    factor_stage(code)
    return mu_sum(code)
