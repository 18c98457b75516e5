# ============================================================================
# program.py
# Mehrotra interior-point solver program for the stage sequencer
# ============================================================================

import asm
from asm import Program
from layout import *  # noqa: F401,F403

M_DYN0, M_DYN1, M_CTG0, M_CTG1, M_ITR0, M_ITR1 = asm.DYN0, asm.DYN1, asm.CTG0, asm.CTG1, asm.ITR0, asm.ITR1

COPY = dict(asel=1, bsel=1, csel=asm.CSEL_ZERO, wr=1)
ADD = dict(asel=1, wr=1)
PASS = dict(asel=1, csel=asm.CSEL_ZERO)
INNER = asm.TILES_INNER
OUTER = asm.TILES_OUTER
STATE = asm.ROWS_STATE
INPUT = asm.ROWS_INPUT
READ_A, READ_B = asm.BC_READ_A, asm.BC_READ_B
ZERO = asm.BC_POS_ZERO

RF_LATENCY = 6          # command to command through the register file
SRAM_LATENCY = 15       # element writing through the reduction to element reading
PIVOT_SRAM_LATENCY = 31
SCALAR_LATENCY = 13     # reduction to scalar register, to a broadcast

SIGMA_EXPONENT = 3
ETA = 0.95
FLOOR_SCALE = 2.0 ** -26    # below the spacing of any nonzero slack of the bound
SLACK_FLOOR = 2.0 ** -126

# scalar registers
S_MU, S_ALPHA, S_SIGMU = 0, 1, 2


def both(code):
    return dict(bc0=code, bc1=code)


def scalar(index):
    return dict(bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=index, sx1=index)


def settle(p):
    p.after(p.here() - 1, RF_LATENCY)


class Step:
    """One or more instructions of a chain. The first comes at least
    `distance` cycles after the last element of the chain's previous step, and
    `distance` after the last element of every named step in `needs`, or of
    an instruction given there by its index."""

    def __init__(self, emit, distance=RF_LATENCY, name=None, needs=(), patience=0):
        self.emit = emit
        self.distance = distance
        self.name = name
        self.needs = tuple(needs)
        self.patience = patience


def accesses(p, first, end):
    """Words read and written by instructions first .. end - 1, at the largest
    sizes: (PE, register-file word), (memory, SRAM word, k) and scalar index."""
    reads, writes = set(), set()
    for instr in p.code[first:end]:
        if instr['opcode'] != asm.OP_VEC:
            continue
        instr = asm.decode(asm.encode(instr))
        counts = []
        for sel, const in (('no_sel', 'no'), ('ni_sel', 'ni')):
            counts.append({asm.CNT_NX: 8, asm.CNT_NU: 4}.get(instr[sel], instr[const] + 1))
        operands = [name for name, used in (('a', not instr['asel']), ('b', not instr['bsel']),
                                              ('c', instr['csel'] == asm.CSEL_RF)) if used]
        for o in range(counts[0]):
            for i in range(counts[1]):
                def address(prefix):
                    return instr[prefix + '_base'] + i * instr[prefix + '_inner'] + o * instr[prefix + '_outer']

                for pe in range(8):
                    tile, lane = pe % 4, pe // 4
                    if instr['tiles'] == asm.TILES_INNER and tile != i:
                        continue
                    if instr['tiles'] == asm.TILES_OUTER and tile != o:
                        continue
                    if instr['rows'] == asm.ROWS_NONE or (instr['rows'] == asm.ROWS_INPUT and lane):
                        continue
                    reads.update(('rf', pe, address(name) % 64) for name in operands)
                    if instr['wr']:
                        writes.add(('rf', pe, address('d') % 64))
                for k in range(10):
                    for channel in ('ra', 'rb', 'w'):
                        memory = instr[channel + '_mem']
                        if memory != asm.MEM_NONE:
                            word = ('sram', memory, (address(channel) + k * instr[channel + '_stage']) % 512, k)
                            (writes if channel == 'w' else reads).add(word)
        for lane in (0, 1):
            if instr['bc%d' % lane] == asm.BC_SCALAR and 16 <= instr['sx%d' % lane] < 24:
                reads.add(('scalar', instr['sx%d' % lane] - 16))
        if instr['s_en']:
            writes.add(('scalar', instr['s_idx']))
    return reads, writes


def schedule(p, *chains):
    """List scheduler over chains given in order of priority. At every point
    the step that can start first is issued, so each chain fills the waits of
    the others. A step with `patience` is waited for that many cycles before
    a later chain may go first. Returns the last index of each chain.

    Chains that share a register-file, SRAM or scalar word must order it with
    `needs`, directly or through other steps, or the results would depend on
    the order of the chains. The words that each step reads and writes are
    derived from its instructions, and a shared word left unordered is an
    error."""
    chains = [[step if isinstance(step, Step) else Step(step) for step in chain] for chain in chains]
    last = [None] * len(chains)
    done = {}
    named = {}
    previous = [None] * len(chains)
    issued = []
    while any(chains):
        here = p.offset(p.here())[0]
        candidates = []
        for number, chain in enumerate(chains):
            if not chain or any(name not in done for name, _ in chain[0].needs if not isinstance(name, int)):
                continue
            anchors = [(done.get(name, name), distance) for name, distance in chain[0].needs]
            if last[number] is not None:
                anchors.append((last[number], chain[0].distance))
            ready = here
            for index, distance in anchors:
                start, _ = p.offset(index)
                ready = max(ready, start + p.duration(index)[0] - 1 + distance)
            candidates.append((ready, number, anchors))
        if not candidates:
            raise ValueError('no chain can go on')
        first = min(ready for ready, _, _ in candidates)
        _, number, anchors = next(candidate for candidate in candidates
                                  if candidate[0] <= first + chains[candidate[1]][0].patience)
        for index, distance in anchors:
            p.after(index, distance)
        step = chains[number].pop(0)
        begin = p.here()
        step.emit()
        last[number] = p.here() - 1
        if step.name:
            done[step.name] = last[number]
            named[step.name] = len(issued)

        # steps that this one follows, directly or through others
        before = set()
        for parent in [previous[number]] + [named[name] for name, _ in step.needs if not isinstance(name, int)]:
            if parent is not None:
                before |= issued[parent][3] | {parent}
        reads, writes = accesses(p, begin, p.here())
        for earlier, (other, earlier_reads, earlier_writes, _, start) in enumerate(issued):
            if other == number or earlier in before:
                continue
            shared = (earlier_writes & (reads | writes)) | (earlier_reads & writes)
            if shared:
                raise ValueError('"%s" (instruction %d) and "%s" (instruction %d) share %s without a need'
                                 % (p.notes[start], start, p.notes[begin], begin, min(shared)))
        previous[number] = len(issued)
        issued.append((number, reads, writes, before, begin))
    return last


# ---------------------------------------------------------------- loads and stores

def persistent(p):
    """Words 0 to 24 of every PE from the two start tables."""
    p.vec('start table, columns 0-15', no=16, ni=4, tiles=INNER, ra=(M_CTG1, ST0, 25, 1),
          rb=(M_CTG1, ST1, 25, 1), bc0=READ_A, bc1=READ_B, d=(RF_R, 0, 1), **COPY)
    p.vec('start table, columns 16-24', no=9, ni=4, tiles=INNER, ra=(M_CTG1, ST0 + 16, 25, 1),
          rb=(M_CTG1, ST1 + 16, 25, 1), bc0=READ_A, bc1=READ_B, d=(RF_R + 16, 0, 1), **COPY)


def load_state_vector(p, word, memory, base, stage, note):
    """PE g gets element g of the 8-word vector at base + stage x k."""
    return p.vec(note, ni=4, tiles=INNER, ra=(memory, base, 1, 0, stage), rb=(memory, base + 4, 1, 0, stage),
                 bc0=READ_A, bc1=READ_B, d=(word,), **COPY)


def load_input_vector(p, word, memory, base, stage, note):
    """Input PE j gets element j of the 4-word vector at base + stage x k."""
    return p.vec(note, ni=4, tiles=INNER, ra=(memory, base, 1, 0, stage), bc0=READ_A,
                 bc1=ZERO, d=(word,), **COPY)


def broadcast_vector(p, word, memory, base, stage, note, count=8):
    """Every PE gets the whole vector at word .. word + count - 1."""
    return p.vec(note, ni=count, ra=(memory, base, 1, 0, stage), **both(READ_A), d=(word, 1), **COPY)


def load_slot(p, word, memory, x_base, u_base, stage, note):
    """Pair (state part, input part) of slot k: x(k+1) and u(k)."""
    load_state_vector(p, word, memory, x_base, stage, note + ', state')
    return load_input_vector(p, word + 1, memory, u_base, stage, note + ', input')


def load_group(p, word, memory, base, note, stage=24):
    """Lower and upper halves of slot k into the four words from word."""
    p.vec(note + ', state', no=2, ni=4, tiles=INNER, ra=(memory, base, 1, 12, stage),
          rb=(memory, base + 4, 1, 12, stage), bc0=READ_A, bc1=READ_B, d=(word, 0, 2), **COPY)
    return p.vec(note + ', input', no=2, ni=4, tiles=INNER, ra=(memory, base + 8, 1, 12, stage),
                 bc0=READ_A, bc1=ZERO, d=(word + 1, 0, 2), **COPY)


def store_state_vector(p, word, memory, base, stage, note, rows=STATE):
    p.vec(note + ', rows 0-3', ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
          w=(memory, base, 1, 0, stage), w_src=asm.SRC_RED0, **PASS)
    return p.vec(note + ', rows 4-7', ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
                 w=(memory, base + 4, 1, 0, stage), w_src=asm.SRC_RED1, **PASS)


def store_input_vector(p, word, memory, base, stage, note, rows=INPUT):
    return p.vec(note, ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
                 w=(memory, base, 1, 0, stage), w_src=asm.SRC_RED0, **PASS)


def store_slot(p, word, memory, x_base, u_base, stage, note):
    store_state_vector(p, word, memory, x_base, stage, note + ', state', rows=asm.ROWS_ALL)
    return store_input_vector(p, word + 1, memory, u_base, stage, note + ', input', rows=asm.ROWS_ALL)


def store_group(p, word, memory, base, note):
    p.vec(note + ', rows 0-3', no=2, ni=4, tiles=INNER, b=(word, 0, 2), ps=1,
          w=(memory, base, 1, 12, 24), w_src=asm.SRC_RED0, **PASS)
    p.vec(note + ', rows 4-7', no=2, ni=4, tiles=INNER, b=(word, 0, 2), ps=1,
          w=(memory, base + 4, 1, 12, 24), w_src=asm.SRC_RED1, **PASS)
    return p.vec(note + ', input', no=2, ni=4, tiles=INNER, b=(word + 1, 0, 2), ps=1,
                 w=(memory, base + 8, 1, 12, 24), w_src=asm.SRC_RED0, **PASS)


def sum_eight(p, part, target, note):
    """target = ((p0 + p4) + (p2 + p6)) + ((p1 + p5) + (p3 + p7))."""
    p.vec(note + ', half', ni=4, b=(part, 1), c=(part + 4, 1), d=(part, 1), **ADD)
    settle(p)
    p.vec(note + ', quarter', ni=2, b=(part, 1), c=(part + 2, 1), d=(part, 1), **ADD)
    settle(p)
    p.vec(note + ', sum', b=(part,), c=(part + 1,), d=(target,), **ADD)
    settle(p)


def p_times_vector(p, vector, part, note):
    """part + l = P(k+1)(g, l) vector(l) in PE g, P(k+1) read from its stored rows.

    Lane 0 of tile t takes row t through read channel A and lane 1 takes row
    t + 4 through read channel B. Rows 4-7 of the left half are read as
    columns of rows 0-3.
    """
    p.vec(note + ', columns 0-3', no=4, ni=4, tiles=INNER, ra=(M_CTG0, PU, 8, 1, 32),
          rb=(M_CTG0, PU + 4, 1, 8, 32), bc0=READ_A, bc1=READ_B, a=(vector, 0, 1), bsel=1,
          csel=asm.CSEL_ZERO, d=(part, 0, 1), wr=1)
    return p.vec(note + ', columns 4-7', no=4, ni=4, tiles=INNER, ra=(M_CTG0, PU + 4, 8, 1, 32),
                 rb=(M_CTG0, PL, 4, 1, 16), bc0=READ_A, bc1=READ_B, a=(vector + 4, 0, 1), bsel=1,
                 csel=asm.CSEL_ZERO, d=(part + 4, 0, 1), wr=1)


# ---------------------------------------------------------------- barrier terms
# Groups of four words hold [state lower, input lower, state upper, input upper]
# of slot k (x(k+1) and u(k)), pairs hold [state, input]. With s the slack,
# n = 1/s = lambda / (s lambda) and ds = [dz, -dz], both bounds follow the
# same rules.

def barrier_steps(p, rf, corrector=False):
    """D and g of slot k into rf['d'] and rf['g'] (pairs); the corrector's g
    adds -(e n)_lower + (e n)_upper with e = sigma mu - ds_aff lambda (t_aff - 1).
    Each step depends on the one before."""
    lam, n, z, q, ln = rf['lam'], rf['n'], rf['z'], rf['q'], rf['ln']
    minus_one = p.const(-1.0)
    ds, t = rf.get('ds'), rf.get('t')

    def step_n():
        p.vec('n = 1/s', ni=4, a=(lam, 1), b=(n, 1), csel=asm.CSEL_ZERO, neg=1, d=(n, 1), wr=1)
        if corrector:
            p.vec('affine ds, lower', ni=2, asel=1, b=(z, 1), c=(rf['za'], 1), neg=1, d=(ds, 1), wr=1)
            p.vec('affine ds, upper', ni=2, asel=1, b=(rf['za'], 1), c=(z, 1), neg=1, d=(ds + 2, 1), wr=1)

    def step_ln():
        p.vec('lambda n', ni=4, a=(lam, 1), b=(n, 1), csel=asm.CSEL_ZERO, d=(ln, 1), wr=1)
        if corrector:
            p.vec('affine t - 1', ni=4, a=(ds, 1), b=(n, 1), csel=asm.CSEL_OTHER, **scalar(minus_one), neg=1,
                  d=(t, 1), wr=1)

    def step_d():
        p.vec('D', ni=2, asel=1, b=(ln, 1), c=(ln + 2, 1), d=(rf['d'], 1), wr=1)
        if corrector:
            p.vec('affine dual step', ni=4, a=(lam, 1), b=(t, 1), csel=asm.CSEL_ZERO, d=(t, 1), wr=1)

    def step_g():
        p.vec('g = q - D z', ni=2, a=(rf['d'], 1), b=(z, 1), c=(q, 1), neg=1, d=(rf['g'], 1), wr=1)
        if corrector:
            p.vec('second-order term', ni=4, a=(ds, 1), b=(t, 1), csel=asm.CSEL_ZERO, d=(t, 1), wr=1)

    steps = [step_n, step_ln, step_d, step_g]
    if corrector:
        steps += [
            lambda: p.vec('e = sigma mu - term', ni=4, asel=1, b=(t, 1), csel=asm.CSEL_OTHER,
                          **scalar(asm.SX_SCALAR + S_SIGMU), neg=1, d=(t, 1), wr=1),
            lambda: p.vec('e n', ni=4, a=(t, 1), b=(n, 1), csel=asm.CSEL_ZERO, d=(t, 1), wr=1),
            lambda: p.vec('centring and correction', ni=2, asel=1, b=(t, 1), c=(t + 2, 1), neg=1, d=(t, 1), wr=1),
            lambda: p.vec('corrected g', ni=2, asel=1, b=(t, 1), c=(rf['g'], 1), d=(rf['g'], 1), wr=1),
        ]
    return steps


# ---------------------------------------------------------------- factor sweep
# head(k) forms the gains of stage k from P(k+1) and w(k). The KLOOP between
# head and tail lowers k, so tail(k) finishes stage k + 1: it forms the state
# barrier terms of x(k+1), P(k+1) and w(k) = P(k+1) c(k) + p(k+1), and the
# input barrier terms of u(k) that the next head takes from the register file.

F_AT, F_BT, F_FT, F_GT = 25, 33, 41, 50
F_E = 25                # E rows, after the A columns are spent
F_AUG = 33              # [H M h I], after the B columns and F' are spent
F_X = F_AUG + 4         # scaled rows H^-1 [M h]
F_HINV = F_AUG + 13
F_MC = 50               # copy of M, after G' is spent
F_AW = 58               # A'w, then g + A'w
F_BW = 59
F_DU, F_GU = 60, 62     # input barrier terms from the previous tail
F_NF, F_RV = 61, 63
F_W = 63                # w
F_T1, F_T2 = 33, 46     # W c after z and q are spent, K c after n
BARRIER_FACTOR = dict(lam=59, n=46, z=33, q=35, ln=59, d=59, g=61)


def factor_tail(p):
    rf = BARRIER_FACTOR
    steps = barrier_steps(p, rf)
    loads = [
        Step(lambda: load_group(p, rf['lam'], M_ITR1, LAM, 'duals'), 0),
        Step(lambda: load_group(p, rf['n'], M_ITR1, IC, 'reciprocal products'), 0, name='products'),
        Step(lambda: load_slot(p, rf['z'], M_ITR0, Z + 12, Z + 8, 12, 'z'), 0),
        Step(lambda: load_slot(p, rf['q'], M_CTG1, QR, QR + 8, 12, 'q r'), 0, name='loads'),
    ]
    barrier_chain = [
        Step(steps[0], needs=[('products', RF_LATENCY)]),
        Step(steps[1], name='n spent'),
        Step(steps[2], needs=[('loads', RF_LATENCY)]),
        Step(steps[3], name='g'),
    ]

    # w(k) = P(k+1) c(k) + p(k+1) = E c + W9 - M' H^-1 (M c + h)
    def terms():
        p.vec('E diagonal += D', ni=8, a=(RF_ID, 1), b=(59,), c=(F_E, 1), d=(F_E, 1), wr=1)
        p.vec('W9 = g + A\'w', b=(61,), c=(F_AW,), d=(F_AW,), **ADD)

    def w_columns():
        p.vec('W c, columns 0-3', ni=4, a=(F_E, 1), ra=(M_ITR0, C0, 1, 0, 8), bsel=1, **both(READ_A),
              csel=asm.CSEL_ZERO, d=(F_T1, 1), wr=1)
        p.after(p.here() - 1, RF_LATENCY, last=False)
        p.vec('W c, columns 4-7', ni=4, a=(F_E + 4, 1), ra=(M_ITR0, C0 + 4, 1, 0, 8), bsel=1, **both(READ_A),
              c=(F_T1, 1), d=(F_T1, 1), wr=1)

    def stores():
        p.vec('P rows 0-3', no=4, ni=8, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
              ra=(M_ITR0, SSCR, 1, 9), c=(F_E, 1), ps=1, w=(M_CTG0, PU, 1, 8, 32), w_src=asm.SRC_RED0)
        p.vec('w rows 0-3', no=4, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
              ra=(M_ITR0, SSCR + 8, 0, 9), c=(F_W,), ps=1, w=(M_ITR0, WH, 0, 1), w_src=asm.SRC_RED0)
        p.vec('P rows 4-7, columns 4-7', no=4, ni=4, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
              ra=(M_ITR0, SSCR + 40, 1, 9), c=(F_E + 4, 1), ps=1, w=(M_CTG0, PL, 1, 4, 16), w_src=asm.SRC_RED1)
        p.vec('w rows 4-7', no=4, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
              ra=(M_ITR0, SSCR + 44, 0, 9), c=(F_W,), ps=1, w=(M_ITR0, WH + 4, 0, 1), w_src=asm.SRC_RED1)

    w_chain = [
        terms,
        w_columns,
        lambda: p.vec('W c, sum 4 to 2', ni=2, b=(F_T1, 1), c=(F_T1 + 2, 1), d=(F_T1, 1), **ADD),
        lambda: p.vec('W c, sum 2 to 1', b=(F_T1,), c=(F_T1 + 1,), d=(F_T1,), **ADD),
        Step(lambda: p.vec('w = W c + W9', b=(F_T1,), c=(F_AW,), d=(F_W,), **ADD), name='w'),
        Step(stores, needs=[('schur', SRAM_LATENCY)]),
    ]

    # K c in the words of n once lambda n is formed
    k_chain = [
        Step(lambda: p.vec('K c, columns 0-3', ni=4, a=(F_X, 1), ra=(M_ITR0, C0, 1, 0, 8), bsel=1,
                           **both(READ_A), csel=asm.CSEL_ZERO, d=(F_T2, 1), wr=1), 0, needs=[('n spent', 0)]),
        lambda: p.vec('K c, columns 4-7', ni=4, a=(F_X + 4, 1), ra=(M_ITR0, C0 + 4, 1, 0, 8), bsel=1,
                      **both(READ_A), c=(F_T2, 1), d=(F_T2, 1), wr=1),
        lambda: p.vec('K c, sum 4 to 2', ni=2, b=(F_T2, 1), c=(F_T2 + 2, 1), d=(F_T2, 1), **ADD),
        lambda: p.vec('K c, sum 2 to 1', b=(F_T2,), c=(F_T2 + 1,), d=(F_T2,), **ADD),
        lambda: p.vec('scaled h += K c', b=(F_T2,), c=(F_X + 8,), d=(F_X + 8,), **ADD),
    ]

    # M' H^-1 [M h] a row at a time, only the blocks that the symmetric store keeps
    def schur(row):
        if row < 4:
            return lambda: p.vec('M\' H^-1 [M h], row %d' % row, ni=9, a=(F_MC + row,), b=(F_X, 1),
                                 csel=asm.CSEL_ZERO, rows=INPUT, ps=1, w=(M_ITR0, SSCR + 9 * row, 1),
                                 w_src=asm.SRC_RED0)
        return lambda: p.vec('M\' H^-1 [M h], row %d' % row, ni=5, a=(F_MC + row,), b=(F_X + 4, 1),
                             csel=asm.CSEL_ZERO, rows=INPUT, ps=1, w=(M_ITR0, SSCR + 40 + 9 * (row - 4), 1),
                             w_src=asm.SRC_RED0)

    k_chain += [Step(schur(0))] + [Step(schur(row), 0) for row in range(1, 7)]
    k_chain += [Step(schur(7), 0, name='schur')]
    columns = [Step(lambda: load_columns(p, 'B'), 0, needs=[('g', 0), ('schur', 0), ('w', 0)])]
    return schedule(p, barrier_chain + w_chain, k_chain, loads, columns)[0]


def terminal_head(p):
    """E = Q(N), no A'w, no input rows."""
    p.vec('Q(N) rows', no=8, ni=4, tiles=INNER, ra=(M_CTG0, QN0, 8, 1), rb=(M_CTG1, QN1, 8, 1),
          bc0=READ_A, bc1=READ_B, d=(F_E, 0, 1), **COPY)
    p.vec('no input rows', ni=13, d=(F_AUG, 1), **both(ZERO), **COPY)
    p.vec('no M', ni=8, d=(F_MC, 1), **both(ZERO), **COPY)
    p.vec('no A\'w', d=(F_AW,), **both(ZERO), **COPY)
    settle(p)


def load_columns(p, which='AB'):
    last = None
    for half, memory in ((0, M_DYN0), (4, M_DYN1)):
        if 'A' not in which:
            break
        last = p.vec('A(k) columns, rows %d-%d' % (half, half + 3), no=4, ni=4, tiles=INNER,
                     ra=(memory, AB + 4, 1, 12, STAGE_ROWS), rb=(memory, AB + 8, 1, 12, STAGE_ROWS),
                     bc0=READ_A, bc1=READ_B, d=(F_AT + half, 0, 1), **COPY)
    for half, memory in ((0, M_DYN0), (4, M_DYN1)):
        if 'B' not in which:
            break
        last = p.vec('B(k) columns, rows %d-%d' % (half, half + 3), no=4, ni=4, tiles=INNER,
                     ra=(memory, AB, 1, 12, STAGE_ROWS), bc0=READ_A, bc1=ZERO,
                     d=(F_BT + half, 0, 1), **COPY)
    return last


def factor_head(p, stored):
    """`stored` is the tail's last store of P(k+1) and w(k)."""
    columns = load_columns(p, 'A')
    p.vec('pivot reciprocals, clear', ni=4, rows=asm.ROWS_NONE, ps=1, w=(M_ITR0, SCR_R, 5),
          w_src=asm.SRC_RED0)

    # A'w and B'w in place of the A and B columns once A'P and B'P are formed,
    # in the waits of the products that follow
    def transposed(rows, target, name):
        return [
            Step(lambda: p.vec('%sw, partials' % name, ni=8, a=(rows, 1), bsel=1, **both(READ_A),
                               ra=(M_ITR0, WH, 1), csel=asm.CSEL_ZERO, d=(rows, 1), wr=1), 0,
                 needs=[(name + 'P', 0)]),
            lambda: p.vec('%sw, half' % name, ni=4, b=(rows, 1), c=(rows + 4, 1), d=(rows, 1), **ADD),
            lambda: p.vec('%sw, quarter' % name, ni=2, b=(rows, 1), c=(rows + 2, 1), d=(rows, 1), **ADD),
            Step(lambda: p.vec('%sw' % name, b=(rows,), c=(rows + 1,), d=(target,), **ADD), name=name + 'w'),
        ]

    first = [(columns, RF_LATENCY), (stored, SRAM_LATENCY)]
    bulk = []

    # F' = A'P and G' = B'P; rows 4-7 of P come from the transposed rows 0-3 and the 4 x 4 block
    for rows, product, name in ((F_AT, F_FT, 'A\''), (F_BT, F_GT, 'B\'')):
        def row_0(rows=rows, product=product, name=name):
            p.vec('%sP, row 0' % name, ni=8, a=(rows,), bsel=1, **both(READ_A), ra=(M_CTG0, PU, 1, 0, 32),
                  csel=asm.CSEL_ZERO, d=(product, 1), wr=1)

        def rows_1_3(rows=rows, product=product, name=name):
            p.vec('%sP, rows 1-3' % name, no=3, ni=8, a=(rows + 1, 0, 1), bsel=1, **both(READ_A),
                  ra=(M_CTG0, PU + 8, 1, 8, 32), c=(product, 1), d=(product, 1), wr=1)

        bulk += [Step(row_0, 0, needs=first), Step(rows_1_3, 0)]
        for m in range(4):
            def left(rows=rows, product=product, name=name, m=m):
                p.vec('%sP, row %d, columns 0-3' % (name, 4 + m), ni=4, a=(rows + 4 + m,), bsel=1,
                      **both(READ_A), ra=(M_CTG0, PU + 4 + m, 8, 0, 32), c=(product, 1), d=(product, 1), wr=1)

            def right(rows=rows, product=product, name=name, m=m):
                p.vec('%sP, row %d, columns 4-7' % (name, 4 + m), ni=4, a=(rows + 4 + m,), bsel=1,
                      **both(READ_A), ra=(M_CTG0, PL + 4 * m, 1, 0, 16), c=(product + 4, 1),
                      d=(product + 4, 1), wr=1)

            bulk += [Step(left, 0), Step(right, 0, name=name + 'P' if m == 3 else None)]

    # E = Q + A'PA, the barrier diagonal is added in the tail
    bulk += [
        Step(lambda: p.vec('E, row 0', ni=8, a=(F_FT,), bsel=1, **both(READ_A),
                           ra=(M_DYN0, AB + 4, 1, 0, STAGE_ROWS), c=(RF_Q, 1), d=(F_E, 1), wr=1),
             0, needs=[('A\'w', 0)]),
        Step(lambda: p.vec('E, rows 1-3', no=3, ni=8, a=(F_FT + 1, 0, 1), bsel=1, **both(READ_A),
                           ra=(M_DYN0, AB + 16, 1, 12, STAGE_ROWS), c=(F_E, 1), d=(F_E, 1), wr=1), 0),
        Step(lambda: p.vec('E, rows 4-7', no=4, ni=8, a=(F_FT + 4, 0, 1), bsel=1, **both(READ_A),
                           ra=(M_DYN1, AB + 4, 1, 12, STAGE_ROWS), c=(F_E, 1), d=(F_E, 1), wr=1), 0),
    ]

    # [H M] = [R 0] + B'P[B A]
    bulk += [
        Step(lambda: p.vec('H, row 0', ni=4, a=(F_GT,), bsel=1, **both(READ_A), ra=(M_DYN0, AB, 1, 0, STAGE_ROWS),
                           c=(RF_R, 1), d=(F_AUG, 1), wr=1), 0, needs=[('B\'w', 0)]),
        Step(lambda: p.vec('M, row 0', ni=8, a=(F_GT,), bsel=1, **both(READ_A),
                           ra=(M_DYN0, AB + 4, 1, 0, STAGE_ROWS), csel=asm.CSEL_ZERO, d=(F_AUG + 4, 1), wr=1), 0),
        Step(lambda: p.vec('[H M], rows 1-3', no=3, ni=12, a=(F_GT + 1, 0, 1), bsel=1, **both(READ_A),
                           ra=(M_DYN0, AB + 12, 1, 12, STAGE_ROWS), c=(F_AUG, 1), d=(F_AUG, 1), wr=1), 0),
        Step(lambda: p.vec('[H M], rows 4-7', no=4, ni=12, a=(F_GT + 4, 0, 1), bsel=1, **both(READ_A),
                           ra=(M_DYN1, AB, 1, 12, STAGE_ROWS), c=(F_AUG, 1), d=(F_AUG, 1), wr=1), 0),
    ]
    ends = schedule(p, transposed(F_AT, F_AW, 'A\''), transposed(F_BT, F_BW, 'B\''), bulk)
    hm = ends[2]
    p.after(ends[1], RF_LATENCY)
    p.vec('h = g + B\'w', b=(F_GU,), c=(F_BW,), d=(F_AUG + 12,), **ADD)
    p.vec('identity columns', ni=4, b=(RF_ID, 1), d=(F_HINV, 1), **PASS, wr=1)
    p.after(hm, RF_LATENCY)
    p.vec('H diagonal += D', ni=4, a=(RF_ID, 1), b=(F_DU,), c=(F_AUG, 1), d=(F_AUG, 1), wr=1)
    p.vec('copy of M', ni=8, b=(F_AUG + 4, 1), csel=asm.CSEL_ZERO, d=(F_MC, 1), **ADD)

    # Gauss-Jordan elimination of [H M h I]; a pivot beyond nu keeps its cleared reciprocal
    def reciprocals(j):
        return p.vec('pivot %d, reciprocals' % j, ni='nu', a=(RF_ID, 1), b=(F_AUG, 1), rows=INPUT,
                     csel=asm.CSEL_ZERO, ps=1, piv=asm.PIV_RECIP, w=(M_ITR0, SCR_R + 4 * j, 1),
                     w_src=asm.SRC_PIVOT)

    recip = reciprocals(0)
    for j in range(4):
        p.after(recip, PIVOT_SRAM_LATENCY + j, last=False)
        p.vec('pivot %d, factors' % j, a=(F_AUG + j,), bsel=1, **both(READ_A),
              ra=(M_ITR0, SCR_R + 5 * j), c=(RF_ID + j,), neg=1, d=(F_NF,), rows=INPUT, wr=1)

        # The row travels through the reduction, so a row of more than 12
        # columns goes in two parts. The next pivot needs only the first
        # part, so its reciprocal is sent before the second.
        first = j + 1
        while first <= 16:
            count = min(12, 17 - first)
            row = p.vec('pivot %d, row' % j, ni=count, a=(RF_ID + j,), b=(F_AUG + first, 1), rows=INPUT,
                        csel=asm.CSEL_ZERO, ps=1)
            if j == 3 and first > j + 1:
                reciprocals_in = p.vec('pivot reciprocals to rows', ni=4, tiles=INNER, rows=INPUT,
                                       ra=(M_ITR0, SCR_R, 5), bc0=READ_A, bc1=ZERO, d=(F_RV,), **COPY)
            p.exactly(row, 12)
            update = p.vec('pivot %d, eliminate' % j, ni=count, a=(F_NF,), bsel=1, **both(asm.BC_RED0),
                           c=(F_AUG + first, 1), d=(F_AUG + first, 1), rows=INPUT, wr=1)
            if first == j + 1 and j < 3:
                p.after(update, RF_LATENCY, last=False)
                recip = reciprocals(j + 1)
            first += count

    # the square roots of the final pivots stop the solve when H is not positive definite
    p.vec('pivot square roots', ni='nu', a=(RF_ID, 1), b=(F_AUG, 1), rows=INPUT,
          csel=asm.CSEL_ZERO, ps=1, piv=asm.PIV_SQRT)

    # scaled rows H^-1 [M h I], with the final pivots' reciprocals loaded in
    # the last row's alignment
    p.after(update, RF_LATENCY)
    p.after(reciprocals_in, RF_LATENCY)
    scaled = p.vec('H^-1 [M h I]', ni=13, a=(F_RV,), b=(F_X, 1), csel=asm.CSEL_ZERO,
                   d=(F_X, 1), rows=INPUT, wr=1)

    # column c of the stores reads element c of the scaled rows
    p.after(scaled, RF_LATENCY, last=False)
    p.vec('store [-K -kff]', no=9, ni=4, tiles=INNER, rows=INPUT, asel=1, b=(F_X, 0, 1),
          csel=asm.CSEL_ZERO, ps=1, w=(M_CTG1, KS, 9, 1, 36), w_src=asm.SRC_RED0)
    return p.vec('store H^-1', no=4, ni=4, tiles=INNER, rows=INPUT, asel=1, b=(F_HINV, 0, 1),
                 csel=asm.CSEL_ZERO, ps=1, w=(M_ITR0, HI, 4, 1, 16), w_src=asm.SRC_RED0)


def factor_sweep(p):
    p.kset(1)
    terminal_head(p)
    p.label('factor tail')
    stored = factor_tail(p)
    last = factor_head(p, stored)
    p.kloop(True, 'factor tail')
    p.after(last, SRAM_LATENCY)


# ---------------------------------------------------------------- corrector backward sweep
# The same recursion on the stored factors: h' = g' + B'w', kff' = H^-1 h',
# p' = g' + A'w' - (H^-1 M)'h', w'(k-1) = P(k) c(k-1) + p'(k).

C_AT, C_BT = 25, 33
C_HR = 41               # row l of H^-1 in input PE l
C_H = 45                # h'
C_GM = 54               # gain row j, columns 0-7
C_GH = 62               # (H^-1 M)'h'
C_AW, C_BW = 25, 33
C_GU = 51
C_Y = 54                # c(k) in every PE, then P c in place
C_P, C_WQ = 52, 53
BARRIER_CORRECTOR = dict(lam=26, n=30, z=34, q=36, za=38, ds=40, t=44, ln=48, d=48, g=50)


def corrector_stage(p):
    """Tail and head in one schedule. The head's loads go over the barrier
    terms as the words come free."""
    rf = BARRIER_CORRECTOR
    loads = [
        Step(lambda: load_group(p, rf['lam'], M_ITR1, LAM, 'duals'), 0),
        Step(lambda: load_group(p, rf['n'], M_ITR1, IC, 'reciprocal products'), 0),
        Step(lambda: load_slot(p, rf['z'], M_ITR0, Z + 12, Z + 8, 12, 'z'), 0),
        Step(lambda: load_slot(p, rf['q'], M_CTG1, QR, QR + 8, 12, 'q r'), 0),
        Step(lambda: load_slot(p, rf['za'], M_ITR0, ZP + 12, ZP + 8, 12, 'affine point'), 0),
    ]
    steps = barrier_steps(p, rf, corrector=True)
    steps[5] = Step(steps[5], name='e n')
    steps[7] = Step(steps[7], name='corrected g')
    product = [
        Step(lambda: broadcast_vector(p, C_Y, M_ITR0, C0, 8, 'c(k)'), 0),
        lambda: p_times_vector(p, C_Y, C_Y, 'P c'),
        lambda: p.vec('P c, half', ni=4, b=(C_Y, 1), c=(C_Y + 4, 1), d=(C_Y, 1), **ADD),
        lambda: p.vec('P c, quarter', ni=2, b=(C_Y, 1), c=(C_Y + 2, 1), d=(C_Y, 1), **ADD),
        Step(lambda: p.vec('P c, sum', b=(C_Y,), c=(C_Y + 1,), d=(C_Y,), **ADD), name='P c'),
    ]

    # B'w' leads to h', so its partials take w' from the reduction as it is
    # stored, and A'w' reads it back from the SRAM
    def store_w():
        rows = store_state_vector(p, C_WQ, M_ITR0, HI + 16, 16, 'store w\'', rows=asm.ROWS_ALL) - 1
        p.exactly(rows, 12)
        for half, code in ((0, asm.BC_RED0), (4, asm.BC_RED1)):
            p.vec('B\'w\', partials %d-%d' % (half, half + 3), ni=4, a=(C_BT + half, 1), bsel=1, **both(code),
                  csel=asm.CSEL_ZERO, d=(C_BT + half, 1), wr=1)

    direction = [
        Step(lambda: p.vec('g + A\'w', asel=1, b=(C_AW,), c=(50,), d=(C_P,), wr=1), name='g + A\'w'),
        lambda: p.vec('p\'', asel=1, b=(C_GH,), c=(C_P,), neg=1, d=(C_P,), wr=1),
        Step(lambda: p.vec('w\'', asel=1, b=(C_Y,), c=(C_P,), d=(C_WQ,), wr=1), name='w\'',
             needs=[('P c', RF_LATENCY)]),
        Step(store_w, name='stored', needs=[('B', RF_LATENCY)], patience=8),
    ]

    def gain_columns(column):
        return lambda: p.vec('gain rows, columns %d-%d' % (column, column + 1), no=2, ni=4, tiles=INNER,
                             ra=(M_CTG1, KS + column, 9, 1, 36), bc0=READ_A, bc1=ZERO, d=(C_GM + column, 0, 1),
                             **COPY)

    head_loads = [
        Step(lambda: load_columns(p, 'B'), 0, name='B', needs=[('e n', 0)]),
        Step(lambda: p.vec('H^-1 rows', no=4, ni=4, tiles=INNER, ra=(M_ITR0, HI, 4, 1, 16), bc0=READ_A,
                           bc1=ZERO, d=(C_HR, 0, 1), **COPY), 0, name='inverse', needs=[('corrected g', 0)]),
        Step(lambda: load_columns(p, 'A'), 0, name='A', needs=[('g + A\'w', 0)]),
        *[Step(gain_columns(column), 0, name='gains' if column == 6 else None,
               needs=[('w\'', 0)] if column == 0 else ()) for column in range(0, 8, 2)],
    ]

    def sums(rows, target, name):
        return [
            lambda: p.vec('%sw\', half' % name, ni=4, b=(rows, 1), c=(rows + 4, 1), d=(rows, 1), **ADD),
            lambda: p.vec('%sw\', quarter' % name, ni=2, b=(rows, 1), c=(rows + 2, 1), d=(rows, 1), **ADD),
            lambda: p.vec('%sw\'' % name, b=(rows,), c=(rows + 1,), d=(target,), **ADD),
        ]

    transposes = [
        [Step(lambda: p.vec('A\'w\', partials', ni=8, a=(C_AT, 1), bsel=1, **both(READ_A),
                            ra=(M_ITR0, HI + 16, 1, 0, 16), csel=asm.CSEL_ZERO, d=(C_AT, 1), wr=1),
              needs=[('A', RF_LATENCY), ('stored', SRAM_LATENCY)])] + sums(C_AT, C_AW, 'A\''),
        [Step(step, needs=[('stored', RF_LATENCY)]) if number == 0 else step
         for number, step in enumerate(sums(C_BT, C_BW, 'B\''))],
    ]
    products = []
    transposes[1] += [
        lambda: p.vec('h\' = g\' + B\'w\'', b=(C_GU,), c=(C_BW,), d=(C_H,), **ADD),
        Step(lambda: products.append(p.vec('(H^-1 M)\'h\'', ni=8, a=(C_GM, 1), b=(C_H,), csel=asm.CSEL_ZERO,
                                           rows=INPUT, ps=1, w=(M_ITR0, HI + 24, 1, 0, 16), w_src=asm.SRC_RED0)),
             needs=[('gains', RF_LATENCY)]),
        Step(lambda: p.vec('kff\' = H^-1 h\'', ni=4, a=(C_HR, 1), b=(C_H,), csel=asm.CSEL_ZERO, rows=INPUT, ps=1,
                           w=(M_CTG1, KS + 8, 9, 0, 36), w_src=asm.SRC_RED0), 0, needs=[('inverse', RF_LATENCY)]),
    ]
    schedule(p, loads + steps + direction, product, transposes[1], transposes[0], head_loads)
    p.after(products[0], SRAM_LATENCY)
    return load_state_vector(p, C_GH, M_ITR0, HI + 24, 16, '(H^-1 M)\'h\' to rows')


def corrector_backward(p):
    p.kset(1)
    p.vec('no A\'w\'', d=(C_AW,), **both(ZERO), **COPY)
    p.vec('no (H^-1 M)\'h\'', d=(C_GH,), **both(ZERO), **COPY)
    p.label('corrector tail')
    corrector_stage(p)
    p.kloop(True, 'corrector tail')


# ---------------------------------------------------------------- forward sweeps

RF_KF = 25              # input row j of [-K -kff]
RF_AR = 34              # row g of [B A]
RF_PART = 46            # 8 partial products, then c(k)
RF_C = RF_PART + 8
RF_SUM = 55
RF_ZPP = 27             # pair [x+(k+1) u+(k)], written after the gain rows are spent
RF_ZA = 56              # corrector: affine pair of the slot
RF_ACC = 57             # predictor: sums of ds dlambda
RF_MNW = 61             # running minimum, state and input parts
F_Y, F_PP, F_WV, F_NU = 25, 33, 41, 42

# Ratio words. z and the duals take the gain rows once the gains are spent,
# the reciprocal products and the affine terms the [B A] rows once x+ is
# formed from them, and the rest the partial products of x+.
R_Z, R_LAM, R_IC, R_N, R_DSA, R_DS = 25, 29, 33, 37, 41, 41
R_T, R_NT, R_X = 45, 49, 53
C_T, C_NT, C_X = 54, 46, 50     # corrector: c(k), the sum and the affine pair are spent first


def forward_loads(p, corrector):
    p.vec('gain rows', no=9, ni=4, tiles=INNER, ra=(M_CTG1, KS, 9, 1, 36), bc0=READ_A,
          bc1=ZERO, d=(RF_KF, 0, 1), **COPY)
    p.vec('[B A] rows', no=12, ni=4, tiles=INNER, ra=(M_DYN0, AB, 12, 1, STAGE_ROWS),
          rb=(M_DYN1, AB, 12, 1, STAGE_ROWS), bc0=READ_A, bc1=READ_B, d=(RF_AR, 0, 1), **COPY)
    load_state_vector(p, RF_C, M_ITR0, C0, 8, 'c(k)')
    if corrector:
        load_slot(p, RF_ZA, M_ITR0, ZP + 12, ZP + 8, 12, 'affine point')


def partial_sums(p, target):
    return [
        lambda: p.vec('partials, half', ni=4, b=(RF_PART, 1), c=(RF_PART + 4, 1), d=(RF_PART, 1), **ADD),
        lambda: p.vec('partials, quarter', ni=2, b=(RF_PART, 1), c=(RF_PART + 2, 1), d=(RF_PART, 1), **ADD),
        lambda: p.vec('partials, sum', b=(RF_PART,), c=(RF_PART + 1,), d=(target,), **ADD),
    ]


def solve_steps(p):
    """u+(k) and x+(k+1) from the gains and the dynamics."""
    def gains():
        # u+(k) = -([-K -kff] [x+(k) 1])
        p.vec('gain times x+, column 0', a=(RF_KF,), bsel=1, **both(READ_A), ra=(M_ITR0, ZP, 1, 0, 12),
              c=(RF_KF + 8,), d=(RF_PART,), wr=1)
        p.vec('gain times x+', ni=7, a=(RF_KF + 1, 1), bsel=1, **both(READ_A), ra=(M_ITR0, ZP + 1, 1, 0, 12),
              csel=asm.CSEL_ZERO, d=(RF_PART + 1, 1), wr=1)

    def dynamics():
        p.vec('u+ in PE', b=(RF_SUM,), neg=1, d=(RF_ZPP + 1,), wr=1, **PASS)
        store = p.vec('store u+', ni=4, tiles=INNER, rows=INPUT, b=(RF_SUM,), neg=1, ps=1,
                      w=(M_ITR0, ZP + 8, 1, 0, 12), w_src=asm.SRC_RED0, **PASS)

        # x+(k+1) = [B A] [u+(k) x+(k)] + c(k)
        p.vec('A x+, column 0', a=(RF_AR + 4,), bsel=1, **both(READ_A), ra=(M_ITR0, ZP, 1, 0, 12),
              c=(RF_C,), d=(RF_PART,), wr=1)
        p.vec('A x+', ni=7, a=(RF_AR + 5, 1), bsel=1, **both(READ_A), ra=(M_ITR0, ZP + 1, 1, 0, 12),
              csel=asm.CSEL_ZERO, d=(RF_PART + 1, 1), wr=1)
        p.exactly(store, 12)
        p.vec('B u+', ni=4, a=(RF_AR, 1), bsel=1, **both(asm.BC_RED0), c=(RF_PART, 1),
              d=(RF_PART, 1), wr=1)

    u_sums = partial_sums(p, RF_SUM)
    x_sums = partial_sums(p, RF_ZPP)
    return [Step(gains, 0, 'gains'), *u_sums, Step(dynamics, name='dynamics'), *x_sums[:2],
            Step(x_sums[2], name='x+'),
            Step(lambda: store_state_vector(p, RF_ZPP, M_ITR0, ZP + 12, 12, 'store x+', rows=STATE),
                 name='store x+')]


def ratio_load_steps(p):
    """z and the duals after the gains, the reciprocal products after [B A]."""
    def group(word, base, note, part):
        if part == 'state':
            return lambda: p.vec(note + ', state', no=2, ni=4, tiles=INNER, ra=(M_ITR1, base, 1, 12, 24),
                                 rb=(M_ITR1, base + 4, 1, 12, 24), bc0=READ_A, bc1=READ_B, d=(word, 0, 2),
                                 **COPY)
        return lambda: p.vec(note + ', input', no=2, ni=4, tiles=INNER, ra=(M_ITR1, base + 8, 1, 12, 24),
                             bc0=READ_A, bc1=ZERO, d=(word + 1, 0, 2), **COPY)

    after_gains = [('gains', 0)]
    after_dynamics = [('dynamics', 0)]
    return [
        Step(lambda: load_state_vector(p, R_Z, M_ITR0, Z + 12, 12, 'z, state'), 0, needs=after_gains),
        Step(lambda: load_input_vector(p, R_Z + 1, M_ITR0, Z + 8, 12, 'z, input'), 0),
        Step(group(R_LAM, LAM, 'duals', 'state'), 0),
        Step(group(R_LAM, LAM, 'duals', 'input'), 0),
        Step(group(R_IC, IC, 'reciprocal products', 'state'), 0, needs=after_dynamics),
        Step(group(R_IC, IC, 'reciprocal products', 'input'), 0),
        lambda: p.vec('n = 1/s', ni=4, a=(R_LAM, 1), b=(R_IC, 1), csel=asm.CSEL_ZERO, neg=1, d=(R_N, 1),
                      wr=1),
    ]


def running_minimum_steps(p, terms, slot, after):
    """The ratio terms' running minimum, a chain of its own once `after` has formed them."""
    return [
        Step(lambda: p.vec('slot minimum, 4', ni=4, op=asm.PE_MIN, b=(slot, 1), c=(terms, 1), d=(slot, 1),
                           wr=1), needs=[(after, RF_LATENCY)]),
        lambda: p.vec('slot minimum, 2', ni=2, op=asm.PE_MIN, b=(slot, 1), c=(slot + 2, 1), d=(slot, 1), wr=1),
        lambda: (p.vec('running minimum, state', op=asm.PE_MIN, rows=STATE, b=(slot,), c=(RF_MNW,),
                       d=(RF_MNW,), wr=1),
                 p.vec('running minimum, input', op=asm.PE_MIN, rows=INPUT, b=(slot + 1,), c=(RF_MNW + 1,),
                       d=(RF_MNW + 1,), wr=1)),
    ]


def predictor_ratio_steps(p):
    """Affine ratio terms -t = ds n and dlambda/lambda = t - 1, and the sums
    of ds dlambda for the predicted complementarity."""
    minus_one = p.const(-1.0)
    return ratio_load_steps(p) + [
        Step(lambda: p.vec('ds', no=2, ni=2, asel=1, b=(R_Z, 1, 2), c=(RF_ZPP, 1, -2), neg=1, d=(R_DS, 1, 2),
                           wr=1), 0, needs=[('x+', RF_LATENCY)]),
        Step(lambda: (p.vec('-t', ni=4, a=(R_DS, 1), b=(R_N, 1), csel=asm.CSEL_ZERO, d=(R_NT, 1), wr=1),
                      p.vec('t - 1', ni=4, a=(R_DS, 1), b=(R_N, 1), csel=asm.CSEL_OTHER, **scalar(minus_one),
                            neg=1, d=(R_X, 1), wr=1)), name='terms'),
        lambda: p.vec('dual step', ni=4, a=(R_LAM, 1), b=(R_X, 1), csel=asm.CSEL_ZERO, d=(R_T, 1), wr=1),
        lambda: p.vec('ds dlambda sums', ni=4, a=(R_DS, 1), b=(R_T, 1), c=(RF_ACC, 1), d=(RF_ACC, 1), wr=1),
    ]


def corrector_ratio_steps(p):
    """Ratio terms of the corrected direction, and the dual step
    dlambda = lambda (e/(s lambda) + t - 1), stored over the reciprocal products."""
    minus_one = p.const(-1.0)
    sigma_mu = scalar(asm.SX_SCALAR + S_SIGMU)
    return ratio_load_steps(p) + [
        Step(lambda: (p.vec('affine ds, lower', ni=2, asel=1, b=(R_Z, 1), c=(RF_ZA, 1), neg=1, d=(R_DSA, 1),
                            wr=1),
                      p.vec('affine ds, upper', ni=2, asel=1, b=(RF_ZA, 1), c=(R_Z, 1), neg=1, d=(R_DSA + 2, 1),
                            wr=1)), 0),
        lambda: p.vec('affine t - 1', ni=4, a=(R_DSA, 1), b=(R_N, 1), csel=asm.CSEL_OTHER, **scalar(minus_one),
                      neg=1, d=(C_T, 1), wr=1),
        lambda: p.vec('affine dual step', ni=4, a=(R_LAM, 1), b=(C_T, 1), csel=asm.CSEL_ZERO, d=(C_T, 1), wr=1),
        lambda: p.vec('second-order term', ni=4, a=(R_DSA, 1), b=(C_T, 1), csel=asm.CSEL_ZERO, d=(C_T, 1), wr=1),
        lambda: p.vec('e = sigma mu - term', ni=4, asel=1, b=(C_T, 1), csel=asm.CSEL_OTHER, **sigma_mu, neg=1,
                      d=(C_T, 1), wr=1),
        Step(lambda: p.vec('ds', no=2, ni=2, asel=1, b=(R_Z, 1, 2), c=(RF_ZPP, 1, -2), neg=1, d=(R_DS, 1, 2),
                           wr=1), 0, needs=[('x+', RF_LATENCY)]),
        lambda: (p.vec('-t', ni=4, a=(R_DS, 1), b=(R_N, 1), csel=asm.CSEL_ZERO, d=(C_NT, 1), wr=1),
                 p.vec('t - 1', ni=4, a=(R_DS, 1), b=(R_N, 1), csel=asm.CSEL_OTHER, **scalar(minus_one), neg=1,
                       d=(C_X, 1), wr=1)),
        Step(lambda: p.vec('dlambda / lambda', ni=4, a=(C_T, 1), b=(R_IC, 1), c=(C_X, 1), neg=1, d=(C_X, 1),
                           wr=1),
             name='terms'),
        lambda: p.vec('dual step', ni=4, a=(R_LAM, 1), b=(C_X, 1), csel=asm.CSEL_ZERO, d=(C_T, 1), wr=1),
        lambda: store_group(p, C_T, M_ITR1, IC, 'store dual step'),
    ]


def costate(p):
    """costate(k+1) = P(k+1) (x+(k+1) - c(k)) + w'(k), stored next to w'(k)."""
    broadcast_vector(p, F_Y, M_ITR0, ZP + 12, 12, 'x+(k+1) to all rows')
    settle(p)
    p.vec('x+(k+1) - c(k)', ni=8, asel=1, bsel=1, **both(READ_A), ra=(M_ITR0, C0, 1, 0, 8), c=(F_Y, 1),
          neg=1, d=(F_Y, 1), wr=1)
    load_state_vector(p, F_WV, M_ITR0, HI + 16, 16, 'w\'(k)')
    settle(p)
    p_times_vector(p, F_Y, F_PP, 'P (x+ - c)')
    settle(p)
    sum_eight(p, F_PP, F_PP, 'costate')
    p.vec('costate', asel=1, b=(F_PP,), c=(F_WV,), d=(F_NU,), wr=1)
    settle(p)
    return store_state_vector(p, F_NU, M_ITR0, HI + 24, 16, 'store costate', rows=asm.ROWS_ALL)


def costate_pass(p):
    """The costate of the last direction, once after the last iteration. The
    method never reads it, and the points, w' and P(k+1) that it is formed
    from stay in place after ITER."""
    p.kset(0)
    p.label('costate')
    last = costate(p)
    p.kloop(False, 'costate')
    p.after(last, SRAM_LATENCY)


def ratio_minimum(p, floor, note):
    """m = MIN over the running minima and the floor, then the step from the pivot unit."""
    p.vec('ratio, per PE', op=asm.PE_MIN, b=(RF_MNW,), c=(RF_MNW + 1,), d=(RF_MNW,), wr=1)
    settle(p)
    lanes = p.vec('ratio, lanes', op=asm.PE_MIN, b=(RF_MNW,), c=(RF_MNW,), ps=1, rmode=asm.RMODE_MIN)
    p.vec('floor', **scalar(floor), d=(RF_MNW + 1,), **COPY)
    p.exactly(lanes, 12)
    ratio = p.vec('ratio', op=asm.PE_MIN, bsel=1, bc0=asm.BC_RED0, bc1=asm.BC_RED1, csel=asm.CSEL_OTHER,
                  ps=1, rmode=asm.RMODE_MIN, piv=asm.PIV_RECIP)
    p.exactly(ratio, 28)
    return p.vec(note, a=(RF_MNW + 1,), bsel=1, **both(asm.BC_PIVOT), csel=asm.CSEL_ZERO, d=(RF_MNW,), wr=1)


def predictor_forward(p):
    floor = p.const(-1.0)
    p.vec('ratio floor', ni=2, **scalar(floor), d=(RF_MNW, 1), **COPY)
    p.vec('clear sums', ni=4, **both(ZERO), d=(RF_ACC, 1), **COPY)
    p.kset(0)
    p.label('predictor')
    forward_loads(p, corrector=False)
    schedule(p, solve_steps(p), predictor_ratio_steps(p), running_minimum_steps(p, R_X, R_NT, 'terms'))
    p.kloop(False, 'predictor')
    settle(p)
    ratio_minimum(p, floor, 'affine alpha')


def corrector_forward(p):
    floor = p.const(-ETA)
    p.vec('ratio floor', ni=2, **scalar(floor), d=(RF_MNW, 1), **COPY)
    p.kset(0)
    p.label('corrector')
    forward_loads(p, corrector=True)
    schedule(p, solve_steps(p), corrector_ratio_steps(p), running_minimum_steps(p, C_X, C_NT, 'terms'))
    p.kloop(False, 'corrector')
    settle(p)
    alpha = ratio_minimum(p, floor, 'alpha')
    p.after(alpha, RF_LATENCY)
    p.vec('store alpha', tiles=INNER, b=(RF_MNW,), ps=1, s_en=1, s_src=asm.SRC_RED0,
          s_idx=S_ALPHA, **PASS)


# ---------------------------------------------------------------- centring
# mu_aff = (1 - alpha) mu + alpha^2 sum(ds dlambda) / (2 N (nx + nu)) and
# sigma mu = mu_aff (mu_aff / mu)^2, formed alike in every PE.

G_ALPHA, G_ACC, G_T, G_MU, G_R = 61, 57, 50, 52, 53


def centring(p):
    p.vec('sums, pairs', ni=2, asel=1, b=(G_ACC, 1), c=(G_ACC + 2, 1), d=(G_ACC, 1), wr=1)
    p.vec('mu', **scalar(asm.SX_SCALAR + S_MU), d=(G_MU,), **COPY)
    settle(p)
    p.vec('sums, per PE', asel=1, b=(G_ACC,), c=(G_ACC + 1,), d=(G_ACC,), wr=1)
    settle(p)
    lanes = p.vec('sums, lanes', b=(G_ACC,), ps=1, **PASS)
    reciprocal = p.vec('1/mu', tiles=INNER, b=(G_MU,), ps=1, piv=asm.PIV_RECIP, **PASS)
    p.vec('(1 - alpha) mu', a=(G_ALPHA,), b=(G_MU,), c=(G_MU,), neg=1, d=(G_T,), wr=1)
    p.exactly(lanes, 12)
    p.vec('sum', asel=1, bsel=1, bc0=asm.BC_RED0, bc1=asm.BC_RED1, csel=asm.CSEL_OTHER, d=(G_ACC,), wr=1)
    settle(p)
    p.vec('alpha sum', a=(G_ALPHA,), b=(G_ACC,), csel=asm.CSEL_ZERO, d=(G_ACC,), wr=1)
    settle(p)
    p.vec('scaled', a=(G_ACC,), bsel=1, **both(READ_A), ra=(M_ITR1, SC_INVNB), csel=asm.CSEL_ZERO,
          d=(G_ACC,), wr=1)
    p.exactly(reciprocal, 28)
    p.vec('1/mu to rows', **both(asm.BC_PIVOT), d=(G_R,), **COPY)
    settle(p)
    p.vec('mu_aff', a=(G_ALPHA,), b=(G_ACC,), c=(G_T,), d=(G_T,), wr=1)
    settle(p)
    p.vec('mu_aff / mu', a=(G_T,), b=(G_R,), csel=asm.CSEL_ZERO, d=(G_R,), wr=1)
    settle(p)
    p.vec('squared', a=(G_R,), b=(G_R,), csel=asm.CSEL_ZERO, d=(G_R,), wr=1)
    settle(p)
    p.vec('sigma mu', a=(G_T,), b=(G_R,), csel=asm.CSEL_ZERO, d=(G_R,), wr=1)
    settle(p)
    last = p.vec('store sigma mu', tiles=INNER, b=(G_R,), ps=1, s_en=1, s_src=asm.SRC_RED0, s_idx=S_SIGMU,
                 **PASS)
    p.after(last, SCALAR_LATENCY)


# ---------------------------------------------------------------- prologue

RF_ROWS = 25
P_PART = 47
P_SUM = 60


def prologue(p):
    persistent(p)

    # c'(0) = A(0) x(0) + c(0), then A(0) is cleared
    p.vec('A(0) rows', no=8, ni=4, tiles=INNER, ra=(M_DYN0, AB + 4, 12, 1), rb=(M_DYN1, AB + 4, 12, 1),
          bc0=READ_A, bc1=READ_B, d=(RF_ROWS, 0, 1), **COPY)
    load_state_vector(p, P_SUM, M_ITR0, C0, 0, 'c(0)')
    settle(p)
    p.vec('A(0) x(0), column 0', a=(RF_ROWS,), bsel=1, **both(READ_A), ra=(M_ITR0, Z),
          c=(P_SUM,), d=(P_PART,), wr=1)
    p.vec('A(0) x(0)', ni=7, a=(RF_ROWS + 1, 1), bsel=1, **both(READ_A), ra=(M_ITR0, Z + 1, 1),
          csel=asm.CSEL_ZERO, d=(P_PART + 1, 1), wr=1)
    settle(p)
    sum_eight(p, P_PART, P_SUM, 'partials')
    store_state_vector(p, P_SUM, M_ITR0, C0, 0, 'store c\'(0)', rows=asm.ROWS_ALL)
    for memory in (M_DYN0, M_DYN1):
        p.vec('clear A(0)', no=4, ni=8, rows=asm.ROWS_NONE, ps=1, w=(memory, AB + 4, 1, 12),
              w_src=asm.SRC_RED0)
    last = p.vec('no step yet', rows=asm.ROWS_NONE, ps=1, s_en=1, s_src=asm.SRC_RED0, s_idx=S_ALPHA)

    # floor factors [1, -2^-26, 2^-26, 0] in lane 0 over the 1.0 of the start tables
    scale = p.const(FLOOR_SCALE)
    p.vec('floor factors', a=(RF_ID + 1,), bsel=1, **scalar(scale), c=(RF_ID,), neg=1, d=(RF_FLOOR,), wr=1)
    settle(p)
    p.vec('floor factors, tile 2', a=(RF_ID + 2,), bsel=1, **scalar(scale), c=(RF_FLOOR,), d=(RF_FLOOR,),
          wr=1)
    p.after(last, SCALAR_LATENCY)


# ---------------------------------------------------------------- update
# z <- z + alpha (z+ - z), lambda <- lambda + alpha dlambda, then the new
# reciprocal products -1/(s lambda) and mu of the new iterate.

U_Z, U_ZP, U_LAM, U_DL, U_DS, U_S, U_MU = 25, 27, 29, 33, 37, 49, 53
U_TS, U_TU = 37, 25


def reciprocal_chains(p, needs):
    """-1 / (s lambda) of every bounded element of slot k, bounded by the sizes,
    as four chains of the slack, its floors and the reciprocal.

    Tile 0 of lane 0 forms the slack s and tiles 1 and 2 form 2^-26 b and
    -2^-26 b of its bound b, each plus SLACK_FLOOR, and the reduction's MIN
    over the negated products with lambda takes the largest. A nonzero slack
    of b is never below 2^-25 |b|, so the floor acts only when a step leaves
    z on its bound, and it then stays at the scale of b. The reciprocal is
    negative, and its readers negate their products. The sides and parts use
    separate words, so that each chain waits only on itself.
    """
    floor = p.const(SLACK_FLOOR)
    streams = (('nx', Z + 12, 0), ('nu', Z + 8, 8))
    sides = ((0, ZMIN, U_TS), (12, ZMAX, U_TU))
    chains = []
    for side, bound, word in sides:
        for count, z_base, offset in streams:
            z_read = (M_ITR0, z_base, 1, 0, 12)
            bound_read = (M_DYN0, bound + offset, 1)

            # lane 0 takes z through its own broadcast and b through the other
            def slack(count=count, z_read=z_read, bound_read=bound_read, side=side, word=word, offset=offset):
                p.vec('slack and bound', ni=count, ra=z_read if side == 0 else bound_read,
                      rb=bound_read if side == 0 else z_read, bc0=READ_A if side == 0 else READ_B,
                      bc1=READ_B if side == 0 else READ_A, a=(RF_ID,), bsel=1, csel=asm.CSEL_OTHER, neg=1,
                      d=(word + offset, 1), wr=1)

            # the lower slack comes out negated
            def floors(count=count, side=side, word=word, offset=offset):
                p.vec('slack floors', ni=count, a=(RF_FLOOR,), b=(word + offset, 1), csel=asm.CSEL_OTHER,
                      **scalar(floor), neg=1 if side == 0 else 0, d=(word + offset, 1), wr=1)

            def reciprocal(count=count, side=side, word=word, offset=offset):
                p.vec('reciprocal', ni=count, a=(word + offset, 1), bsel=1, **both(READ_A),
                      ra=(M_ITR1, LAM + side + offset, 1, 0, 24), csel=asm.CSEL_ZERO, neg=1, ps=1,
                      rmode=asm.RMODE_MIN, piv=asm.PIV_RECIP, w=(M_ITR1, IC + side + offset, 1, 0, 24),
                      w_src=asm.SRC_PIVOT)

            chains.append([Step(slack, 0, needs=needs[side]), floors,
                           Step(reciprocal, needs=[('store duals', SRAM_LATENCY)])])
    return chains


def update_pass(p):
    p.vec('clear mu sums', ni=4, **both(ZERO), d=(U_MU, 1), **COPY)
    p.kset(0)

    p.label('update')
    # the reciprocals of the previous slot are still being written through
    # port 0 of itr1, so the loads that use it come last
    load_slot(p, U_ZP, M_ITR0, ZP + 12, ZP + 8, 12, 'z+')
    load_slot(p, U_Z, M_ITR0, Z + 12, Z + 8, 12, 'z')
    for word, base, note in ((U_LAM, LAM, 'duals'), (U_DL, IC, 'dual steps')):
        p.vec(note + ', input', no=2, ni=4, tiles=INNER, ra=(M_ITR1, base + 8, 1, 12, 24),
              bc0=READ_A, bc1=ZERO, d=(word + 1, 0, 2), **COPY)
    for word, base, note in ((U_LAM, LAM, 'duals'), (U_DL, IC, 'dual steps')):
        loaded = p.vec(note + ', state', no=2, ni=4, tiles=INNER, ra=(M_ITR1, base, 1, 12, 24),
                       rb=(M_ITR1, base + 4, 1, 12, 24), bc0=READ_A, bc1=READ_B, d=(word, 0, 2), **COPY)

    alpha = scalar(asm.SX_SCALAR + S_ALPHA)
    iterate = [
        Step(lambda: p.vec('dz', ni=2, asel=1, b=(U_Z, 1), c=(U_ZP, 1), neg=1, d=(U_DS, 1), wr=1), 0,
             needs=[(loaded - 4, RF_LATENCY)]),
        lambda: p.vec('z step', ni=2, a=(U_DS, 1), bsel=1, **alpha, c=(U_Z, 1), d=(U_Z, 1), wr=1),
        Step(lambda: p.vec('new slacks', no=2, ni=2, asel=1, b=(RF_ZLX, 1, 4), c=(U_Z, 1, -2), neg=1,
                           d=(U_S, 1, 2), wr=1), name='slacks', patience=4),
        Step(lambda: store_slot(p, U_Z, M_ITR0, Z + 12, Z + 8, 12, 'store z'), 0, name='store z'),
    ]
    duals = [
        Step(lambda: p.vec('new duals', ni=4, a=(U_DL, 1), bsel=1, **alpha, c=(U_LAM, 1), d=(U_LAM, 1), wr=1),
             name='duals', needs=[(loaded, RF_LATENCY)]),
        Step(lambda: store_group(p, U_LAM, M_ITR1, LAM, 'store duals'), name='store duals'),
    ]
    mu = [Step(lambda: p.vec('mu sums', ni=4, a=(U_S, 1), b=(U_LAM, 1), c=(U_MU, 1), d=(U_MU, 1), wr=1),
               0, name='mu', needs=[('slacks', RF_LATENCY), ('duals', RF_LATENCY)])]

    # -s of the lower side goes over the z step, of the upper side over the
    # loaded and stepped words, so each waits for their last reader
    lower = [('store z', SRAM_LATENCY)]
    upper = [('store z', SRAM_LATENCY), ('store duals', 0), ('mu', 0)]
    schedule(p, iterate, duals, mu, *reciprocal_chains(p, {0: lower, 12: upper}))
    p.kloop(False, 'update')
    p.wait(PIVOT_SRAM_LATENCY)

    # mu = sum of s lambda over the bounded elements / their count
    settle(p)
    p.vec('mu, pairs', ni=2, asel=1, b=(U_MU, 1), c=(U_MU + 2, 1), d=(U_MU, 1), wr=1)
    settle(p)
    p.vec('mu, per PE', asel=1, b=(U_MU,), c=(U_MU + 1,), d=(U_MU,), wr=1)
    settle(p)
    lanes = p.vec('mu, lanes', b=(U_MU,), ps=1, **PASS)
    p.exactly(lanes, 12)
    p.vec('mu, sum', asel=1, bsel=1, bc0=asm.BC_RED0, bc1=asm.BC_RED1, csel=asm.CSEL_OTHER,
          d=(U_MU,), wr=1)
    settle(p)
    p.vec('mu', a=(U_MU,), bsel=1, **both(READ_A), ra=(M_ITR1, SC_INVNB), csel=asm.CSEL_ZERO,
          d=(U_MU,), wr=1)
    settle(p)
    last = p.vec('store mu', tiles=INNER, b=(U_MU,), ps=1, s_en=1, s_src=asm.SRC_RED0, s_idx=S_MU, **PASS)
    p.after(last, SCALAR_LATENCY)


# ---------------------------------------------------------------- whole program

def build():
    p = Program('Mehrotra interior-point solver')
    p.label('prologue')
    prologue(p)
    p.label('iteration')
    p.itstart()
    update_pass(p)
    p.label('factor')
    factor_sweep(p)
    p.label('predictor sweep')
    predictor_forward(p)
    p.label('centring')
    centring(p)
    p.label('corrector backward')
    corrector_backward(p)
    p.label('corrector sweep')
    corrector_forward(p)
    p.label('check')
    p.check(asm.SX_SCALAR + S_MU, asm.SX_TOL)
    p.iter('iteration')
    p.label('costate pass')
    costate_pass(p)
    p.halt()
    return p


def build_factor_test():
    """Persistent words, the factor sweep, then HALT."""
    p = Program('factor sweep test')
    persistent(p)
    factor_sweep(p)
    p.wait(40)
    p.halt()
    return p
