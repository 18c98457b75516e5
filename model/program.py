# ============================================================================
# program.py
# Interior-point solver program for the stage sequencer
# ============================================================================

import asm
from asm import Program
from layout import *  # noqa: F401,F403

M_DYN0, M_DYN1, M_CTG0, M_CTG1, M_ITR0, M_ITR1 = asm.DYN0, asm.DYN1, asm.CTG0, asm.CTG1, asm.ITR0, asm.ITR1

COPY = dict(asel=1, bsel=1, csel=asm.CSEL_ZERO, wr=1)
ADD = dict(asel=1, wr=1)
INNER = asm.TILES_INNER
OUTER = asm.TILES_OUTER
STATE = asm.ROWS_STATE
INPUT = asm.ROWS_INPUT
READ_A, READ_B = asm.BC_READ_A, asm.BC_READ_B

RF_LATENCY = 6          # command to command through the register file
SRAM_LATENCY = 15       # element writing through the reduction to element reading
PIVOT_SRAM_LATENCY = 31


def both(code):
    return dict(bc0=code, bc1=code)


# ---------------------------------------------------------------- persistent registers

def persistent(p):
    """Words 0 to 24 of every PE from the two start tables of section 5."""
    p.vec('start table, columns 0-15', no=16, ni=4, tiles=INNER, ra=(M_CTG0, ST0, 25, 1),
          rb=(M_CTG0, ST1, 25, 1), bc0=READ_A, bc1=READ_B, d=(RF_R, 0, 1), **COPY)
    p.vec('start table, columns 16-24', no=9, ni=4, tiles=INNER, ra=(M_CTG0, ST0 + 16, 25, 1),
          rb=(M_CTG0, ST1 + 16, 25, 1), bc0=READ_A, bc1=READ_B, d=(RF_R + 16, 0, 1), **COPY)


# ---------------------------------------------------------------- row-distributed loads

def load_state_vector(p, word, memory, base, stage, note):
    """PE g gets element g of the 8-word vector at base + stage x k."""
    return p.vec(note, ni=4, tiles=INNER, ra=(memory, base, 1, 0, stage), rb=(memory, base + 4, 1, 0, stage),
                 bc0=READ_A, bc1=READ_B, d=(word,), **COPY)


def load_input_vector(p, word, memory, base, stage, note):
    """Input PE j gets element j of the 4-word vector at base + stage x k."""
    return p.vec(note, ni=4, tiles=INNER, ra=(memory, base, 1, 0, stage), bc0=READ_A,
                 bc1=asm.BC_POS_ZERO, d=(word,), **COPY)


# ---------------------------------------------------------------- factor sweep

def tail(p):
    """Cost-to-go rows [P(k) w(k-1)] from E, W9, M and the scaled input rows.

    w(k-1) = P(k) c(k-1) + p(k) needs c(k-1), which stands 8 words below c(k).
    """
    first = p.vec('W c, columns 0-3', ni=4, a=(RF_E, 1), ra=(M_CTG0, C0 - 8, 1, 0, 8), bsel=1,
                  **both(READ_A), csel=asm.CSEL_ZERO, d=(RF_T1, 1), wr=1)
    p.vec('K c, columns 0-3', ni=4, a=(RF_AUG + 4, 1), ra=(M_CTG0, C0 - 8, 1, 0, 8), bsel=1,
          **both(READ_A), csel=asm.CSEL_ZERO, d=(RF_T2, 1), wr=1)
    p.vec('W c, columns 4-7', ni=4, a=(RF_E + 4, 1), ra=(M_CTG0, C0 - 4, 1, 0, 8), bsel=1,
          **both(READ_A), c=(RF_T1, 1), d=(RF_T1, 1), wr=1)
    last = p.vec('K c, columns 4-7', ni=4, a=(RF_AUG + 8, 1), ra=(M_CTG0, C0 - 4, 1, 0, 8), bsel=1,
                 **both(READ_A), c=(RF_T2, 1), d=(RF_T2, 1), wr=1)
    p.after(last, RF_LATENCY)
    p.vec('W c, sum 4 to 2', ni=2, b=(RF_T1, 1), c=(RF_T1 + 2, 1), d=(RF_T1, 1), **ADD)
    last = p.vec('K c, sum 4 to 2', ni=2, b=(RF_T2, 1), c=(RF_T2 + 2, 1), d=(RF_T2, 1), **ADD)
    p.after(last, RF_LATENCY)
    p.vec('W c, sum 2 to 1', b=(RF_T1,), c=(RF_T1 + 1,), d=(RF_T1,), **ADD)
    last = p.vec('K c, sum 2 to 1', b=(RF_T2,), c=(RF_T2 + 1,), d=(RF_T2,), **ADD)
    p.after(last, RF_LATENCY)
    p.vec('w = W c + W9', b=(RF_T1,), c=(RF_W9,), d=(RF_W9,), **ADD)
    last = p.vec('scaled h += K c', b=(RF_T2,), c=(RF_AUG + 12,), d=(RF_AUG + 12,), **ADD)
    p.after(last, RF_LATENCY)

    # Schur products M' H^-1 [M h] through SRAM, so the subtraction needs no exact alignment
    schur = p.vec('M\' H^-1 [M h]', no=8, ni=9, a=(RF_MC, 0, 1), b=(RF_AUG + 4, 1), csel=asm.CSEL_ZERO, rows=INPUT, ps=1,
                  w=(M_ITR0, SSCR, 1, 9), w_src=asm.SRC_RED0)
    p.after(schur, SRAM_LATENCY, last=False)
    p.vec('[P w] rows 0-3', no=4, ni=9, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
          ra=(M_ITR0, SSCR, 1, 9), c=(RF_E, 1), ps=1, w=(M_CTG1, PB, 1, 9), w_src=asm.SRC_RED0)
    return p.vec('[P w] rows 4-7', no=4, ni=9, tiles=OUTER, asel=1, bsel=1, neg=1, **both(READ_A),
                 ra=(M_ITR0, SSCR + 36, 1, 9), c=(RF_E, 1), ps=1, w=(M_CTG1, PB + 36, 1, 9),
                 w_src=asm.SRC_RED1)


def terminal_head(p):
    """E = Q(N) + D(N), W9 = g(N), no input rows."""
    p.vec('Q(N) rows', no=8, ni=4, tiles=INNER, ra=(M_CTG1, QN, 8, 1), rb=(M_CTG1, QN + 32, 8, 1),
          bc0=READ_A, bc1=READ_B, d=(RF_E, 0, 1), **COPY)
    p.vec('D(N) and g(N)', no=2, ni=4, tiles=INNER, ra=(M_ITR0, BDG, 1, 12, 24),
          rb=(M_ITR0, BDG + 4, 1, 12, 24), bc0=READ_A, bc1=READ_B, d=(RF_DX, 0, 2), **COPY)
    p.vec('no input rows', ni=13, d=(RF_AUG, 1), **both(asm.BC_POS_ZERO), **COPY)
    last = p.vec('no M', ni=8, d=(RF_MC, 1), **both(asm.BC_POS_ZERO), **COPY)
    p.after(last, RF_LATENCY)
    p.vec('E diagonal += D', ni=8, a=(RF_ID, 1), b=(RF_DX,), c=(RF_E, 1), d=(RF_E, 1), wr=1)
    p.vec('W9 = g', b=(RF_GX,), d=(RF_W9,), asel=1, csel=asm.CSEL_ZERO, wr=1)


def stage_head(p):
    # column-distributed A(k) and B(k)
    for half, memory in ((0, M_DYN0), (4, M_DYN1)):
        p.vec('A(k) columns, rows %d-%d' % (half, half + 3), no=4, ni=4, tiles=INNER,
              ra=(memory, AB + 4, 1, 12, STAGE_ROWS), rb=(memory, AB + 8, 1, 12, STAGE_ROWS),
              bc0=READ_A, bc1=READ_B, d=(RF_AT + half, 0, 1), **COPY)
    for half, memory in ((0, M_DYN0), (4, M_DYN1)):
        p.vec('B(k) columns, rows %d-%d' % (half, half + 3), no=4, ni=4, tiles=INNER,
              ra=(memory, AB, 1, 12, STAGE_ROWS), bc0=READ_A, bc1=asm.BC_POS_ZERO,
              d=(RF_BT + half, 0, 1), **COPY)
    load_group(p, RF_DX, M_ITR0, BDG, 'D(k) and g(k)')
    p.vec('pivot reciprocals, clear', ni=4, rows=asm.ROWS_NONE, ps=1, w=(M_ITR0, SCR_R, 5),
          w_src=asm.SRC_RED0)

    # [A'P A'w] and [B'P B'w] against the cost-to-go rows
    for rows, product, name in ((RF_AT, RF_FT, 'A\''), (RF_BT, RF_GT, 'B\'')):
        p.vec('%s[P w], row 0' % name, ni=9, a=(rows,), bsel=1, **both(READ_A), ra=(M_CTG1, PB, 1),
              csel=asm.CSEL_ZERO, d=(product, 1), wr=1)
        p.vec('%s[P w], rows 1-7' % name, no=7, ni=9, a=(rows + 1, 0, 1), bsel=1, **both(READ_A),
              ra=(M_CTG1, PB + 9, 1, 9), c=(product, 1), d=(product, 1), wr=1)

    # E = Q + A'PA + D
    p.vec('E, row 0', ni=8, a=(RF_FT,), bsel=1, **both(READ_A), ra=(M_DYN0, AB + 4, 1, 0, STAGE_ROWS),
          c=(RF_Q, 1), d=(RF_E, 1), wr=1)
    p.vec('E, rows 1-3', no=3, ni=8, a=(RF_FT + 1, 0, 1), bsel=1, **both(READ_A),
          ra=(M_DYN0, AB + 16, 1, 12, STAGE_ROWS), c=(RF_E, 1), d=(RF_E, 1), wr=1)
    p.vec('E, rows 4-7', no=4, ni=8, a=(RF_FT + 4, 0, 1), bsel=1, **both(READ_A),
          ra=(M_DYN1, AB + 4, 1, 12, STAGE_ROWS), c=(RF_E, 1), d=(RF_E, 1), wr=1)
    p.vec('E diagonal += D', ni=8, a=(RF_ID, 1), b=(RF_DX,), c=(RF_E, 1), d=(RF_E, 1), wr=1)
    p.vec('W9 = g + A\'w', b=(RF_GX,), c=(RF_FT + 8,), d=(RF_W9,), **ADD)

    # [H M] = [R 0] + B'P[B A]
    p.vec('H, row 0', ni=4, a=(RF_GT,), bsel=1, **both(READ_A), ra=(M_DYN0, AB, 1, 0, STAGE_ROWS),
          c=(RF_R, 1), d=(RF_AUG, 1), wr=1)
    p.vec('M, row 0', ni=8, a=(RF_GT,), bsel=1, **both(READ_A), ra=(M_DYN0, AB + 4, 1, 0, STAGE_ROWS),
          csel=asm.CSEL_ZERO, d=(RF_AUG + 4, 1), wr=1)
    p.vec('[H M], rows 1-3', no=3, ni=12, a=(RF_GT + 1, 0, 1), bsel=1, **both(READ_A),
          ra=(M_DYN0, AB + 12, 1, 12, STAGE_ROWS), c=(RF_AUG, 1), d=(RF_AUG, 1), wr=1)
    hm = p.vec('[H M], rows 4-7', no=4, ni=12, a=(RF_GT + 4, 0, 1), bsel=1, **both(READ_A),
               ra=(M_DYN1, AB, 1, 12, STAGE_ROWS), c=(RF_AUG, 1), d=(RF_AUG, 1), wr=1)
    p.vec('h = g + B\'w', b=(RF_GU,), c=(RF_GT + 8,), d=(RF_AUG + 12,), **ADD)
    p.after(hm, RF_LATENCY)
    p.vec('H diagonal += D', ni=4, a=(RF_ID, 1), b=(RF_DU,), c=(RF_AUG, 1), d=(RF_AUG, 1), wr=1)
    p.vec('copy of M', ni=8, b=(RF_AUG + 4, 1), csel=asm.CSEL_ZERO, d=(RF_MC, 1), **ADD)
    p.after(p.here() - 2, RF_LATENCY)

    # Gauss-Jordan elimination of [H M h], where a pivot beyond nu keeps its cleared reciprocal
    for j in range(4):
        recip = p.vec('pivot %d, reciprocals' % j, ni='nu', a=(RF_ID, 1), b=(RF_AUG, 1), rows=INPUT,
                      csel=asm.CSEL_ZERO, ps=1, piv=asm.PIV_RECIP, w=(M_ITR0, SCR_R + 4 * j, 1), w_src=asm.SRC_PIVOT)
        p.after(recip, PIVOT_SRAM_LATENCY + j, last=False)
        p.vec('pivot %d, factors' % j, a=(RF_AUG + j,), bsel=1, **both(READ_A),
              ra=(M_ITR0, SCR_R + 5 * j), c=(RF_ID + j,), neg=1, d=(RF_NF,), rows=INPUT, wr=1)
        row = p.vec('pivot %d, row' % j, ni=12 - j, a=(RF_ID + j,), b=(RF_AUG + j + 1, 1), rows=INPUT,
                    csel=asm.CSEL_ZERO, ps=1)
        p.exactly(row, 12)
        update = p.vec('pivot %d, eliminate' % j, ni=12 - j, a=(RF_NF,), bsel=1, **both(asm.BC_RED0),
                       c=(RF_AUG + j + 1, 1), d=(RF_AUG + j + 1, 1), rows=INPUT, wr=1)
        p.after(update, RF_LATENCY)

    # the square roots of the final pivots stop the solve when H is not positive definite
    p.vec('pivot square roots', ni='nu', a=(RF_ID, 1), b=(RF_AUG, 1), rows=INPUT,
          csel=asm.CSEL_ZERO, ps=1, piv=asm.PIV_SQRT)

    # scaled rows H^-1 [M h] = -[K kff]
    p.vec('pivot reciprocals to rows', ni=4, tiles=INNER, rows=INPUT, ra=(M_ITR0, SCR_R, 5),
          bc0=READ_A, bc1=asm.BC_POS_ZERO, d=(RF_RV,), **COPY)
    p.after(p.here() - 1, RF_LATENCY)
    scaled = p.vec('H^-1 [M h]', ni=9, a=(RF_RV,), b=(RF_AUG + 4, 1), csel=asm.CSEL_ZERO,
                   d=(RF_AUG + 4, 1), rows=INPUT, wr=1)
    p.after(scaled, RF_LATENCY)
    p.vec('store [-K -kff]', no=9, ni=4, tiles=INNER, rows=INPUT, asel=1, b=(RF_AUG + 4, 0, 1),
          csel=asm.CSEL_ZERO, ps=1, w=(M_CTG0, KS, 9, 1, 36), w_src=asm.SRC_RED0)


def factor_sweep(p):
    p.kset(2)
    terminal_head(p)
    p.jump('tail')
    p.label('stage')
    stage_head(p)
    p.label('tail')
    last = tail(p)
    p.kloop(True, 'stage')
    return last


def build_factor_test():
    p = Program('factor sweep test')
    persistent(p)
    last = factor_sweep(p)
    p.after(last, SRAM_LATENCY)
    p.halt()
    return p


# ---------------------------------------------------------------- prologue

# scratch words outside the persistent block
RF_ROWS = 25            # 12 words
RF_PART = 47            # 13 partial products, the last one holds c
RF_SUM = 60


def sum_partials(p, count, target):
    """target = sum of RF_PART[0 .. 7]."""
    assert count == 8
    p.vec('partials, half', ni=4, b=(RF_PART, 1), c=(RF_PART + 4, 1), d=(RF_PART, 1), **ADD)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('partials, quarter', ni=2, b=(RF_PART, 1), c=(RF_PART + 2, 1), d=(RF_PART, 1), **ADD)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('partials, sum', b=(RF_PART,), c=(RF_PART + 1,), d=(target,), **ADD)
    p.after(p.here() - 1, RF_LATENCY)


def store_state_vector(p, word, memory, base, stage, note, rows=STATE):
    p.vec(note + ', rows 0-3', ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
          w=(memory, base, 1, 0, stage), w_src=asm.SRC_RED0, **PASS)
    return p.vec(note + ', rows 4-7', ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
                 w=(memory, base + 4, 1, 0, stage), w_src=asm.SRC_RED1, **PASS)


def store_input_vector(p, word, memory, base, stage, note, rows=INPUT):
    return p.vec(note, ni=4, tiles=INNER, rows=rows, b=(word,), ps=1,
                 w=(memory, base, 1, 0, stage), w_src=asm.SRC_RED0, **PASS)


PASS = dict(asel=1, csel=asm.CSEL_ZERO)


def prologue(p):
    persistent(p)

    # c'(0) = A(0) x(0) + c(0), then A(0) is cleared
    p.vec('A(0) rows', no=8, ni=4, tiles=INNER, ra=(M_DYN0, AB + 4, 12, 1), rb=(M_DYN1, AB + 4, 12, 1),
          bc0=READ_A, bc1=READ_B, d=(RF_ROWS, 0, 1), **COPY)
    load_state_vector(p, RF_SUM, M_CTG0, C0, 0, 'c(0)')
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('A(0) x(0), column 0', a=(RF_ROWS,), bsel=1, **both(READ_A), ra=(M_ITR0, Z),
          c=(RF_SUM,), d=(RF_PART,), wr=1)
    p.vec('A(0) x(0)', ni=7, a=(RF_ROWS + 1, 1), bsel=1, **both(READ_A), ra=(M_ITR0, Z + 1, 1),
          csel=asm.CSEL_ZERO, d=(RF_PART + 1, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    sum_partials(p, 8, RF_SUM)
    store_state_vector(p, RF_SUM, M_CTG0, C0, 0, 'store c\'(0)', rows=asm.ROWS_ALL)
    for memory in (M_DYN0, M_DYN1):
        p.vec('clear A(0)', no=4, ni=8, rows=asm.ROWS_NONE, ps=1, w=(memory, AB + 4, 1, 12),
              w_src=asm.SRC_RED0)


# ---------------------------------------------------------------- update and barrier terms
# Groups of four words hold [state lower, input lower, state upper, input upper]
# of one slot, the slot being x(k+1) and u(k). With s the slack of a bound,
# n = 1/s, ds = [dz, -dz] and t = -ds n, both bounds follow the same rules:
# lambda+ = lambda + alpha (lambda (t - 1) + sigma mu n).

SIGMA = 0.1
ETA = 0.95
SLACK_FLOOR = 2.0 ** -40

RF_ZW, RF_ZPW, RF_LAM, RF_IC = 25, 27, 29, 37
RF_N4, RF_DS, RF_T4, RF_S4, RF_MU4 = 33, 41, 45, 49, 53
RF_ALPHA, RF_SIGMU, RF_SIGMUN = 57, 58, 59
RF_QRW = 60
RF_TS = 37
RF_DD, RF_B12, RF_B3 = 41, 49, 43
RF_ZL, RF_ZH = RF_ZLX, RF_ZHX


def load_slot(p, word, memory, x_base, u_base, stage, note):
    """Pair (state part, input part) of slot k: x(k+1) and u(k)."""
    load_state_vector(p, word, memory, x_base, stage, note + ', state')
    return load_input_vector(p, word + 1, memory, u_base, stage, note + ', input')


def load_group(p, word, memory, base, note, stage=24):
    """Lower and upper halves of slot k into the four words from word."""
    p.vec(note + ', state', no=2, ni=4, tiles=INNER, ra=(memory, base, 1, 12, stage),
          rb=(memory, base + 4, 1, 12, stage), bc0=READ_A, bc1=READ_B, d=(word, 0, 2), **COPY)
    return p.vec(note + ', input', no=2, ni=4, tiles=INNER, ra=(memory, base + 8, 1, 12, stage),
                 bc0=READ_A, bc1=asm.BC_POS_ZERO, d=(word + 1, 0, 2), **COPY)


def store_slot(p, word, memory, x_base, u_base, stage, note):
    store_state_vector(p, word, memory, x_base, stage, note + ', state', rows=asm.ROWS_ALL)
    return store_input_vector(p, word + 1, memory, u_base, stage, note + ', input', rows=asm.ROWS_ALL)


def store_group(p, word, memory, base, note, u_base=None):
    u_base = base + 8 if u_base is None else u_base
    p.vec(note + ', rows 0-3', no=2, ni=4, tiles=INNER, b=(word, 0, 2), ps=1,
          w=(memory, base, 1, 12, 24), w_src=asm.SRC_RED0, **PASS)
    p.vec(note + ', rows 4-7', no=2, ni=4, tiles=INNER, b=(word, 0, 2), ps=1,
          w=(memory, base + 4, 1, 12, 24), w_src=asm.SRC_RED1, **PASS)
    return p.vec(note + ', input', no=2, ni=4, tiles=INNER, b=(word + 1, 0, 2), ps=1,
                 w=(memory, u_base, 1, 12, 24), w_src=asm.SRC_RED0, **PASS)


def reciprocal_products(p):
    """1 / (s lambda) of every bounded element of slot k, bounded by the sizes.

    A step can leave z on a bound after rounding, so s is raised to SLACK_FLOOR
    before the product to keep the reciprocal finite. Lane 0 forms -s from
    read channels A and B.
    """
    floor = p.const(-SLACK_FLOOR)
    streams = (('nx', Z + 12, 0), ('nu', Z + 8, 8))
    for side, bound in ((0, ZMIN), (12, ZMAX)):
        for count, z_base, offset in streams:
            z_read = (M_ITR0, z_base, 1, 0, 12)
            bound_read = (M_DYN0, bound + offset, 1)
            p.vec('-slack', ni=count, ra=z_read if side == 0 else bound_read,
                  rb=bound_read if side == 0 else z_read, bc0=READ_A, bc1=READ_B, asel=1, bsel=1,
                  csel=asm.CSEL_OTHER, neg=1, d=(RF_TS + offset, 1), wr=1)
        p.after(p.here() - 1, RF_LATENCY)
        for count, z_base, offset in streams:
            p.vec('slack floor', ni=count, op=asm.PE_MIN, b=(RF_TS + offset, 1), csel=asm.CSEL_OTHER,
                  **both(asm.BC_SCALAR), sx0=floor, sx1=floor, d=(RF_TS + offset, 1), wr=1)
        p.after(p.here() - 1, RF_LATENCY)
        for count, z_base, offset in streams:
            last = p.vec('reciprocal', ni=count, a=(RF_TS + offset, 1), bsel=1, **both(READ_A),
                         ra=(M_ITR1, LAM + side + offset, 1, 0, 24), csel=asm.CSEL_ZERO, neg=1, ps=1,
                         rmode=asm.RMODE_MIN, piv=asm.PIV_RECIP, w=(M_CTG1, IC + side + offset, 1, 0, 24),
                         w_src=asm.SRC_PIVOT)
    return last


def update_pass(p):
    sigma = p.const(SIGMA)
    keep = p.const(1.0 - SIGMA)
    minus_one = p.const(-1.0)

    p.vec('alpha', ra=(M_ITR1, SC_ALPHA), **both(READ_A), d=(RF_ALPHA,), **COPY)
    p.vec('sigma mu of the direction', ra=(M_ITR1, SC_SIGMU), **both(READ_A), d=(RF_SIGMU,), **COPY)
    p.vec('clear mu sums', ni=4, **both(asm.BC_POS_ZERO), d=(RF_MU4, 1), **COPY)
    p.after(p.here() - 3, RF_LATENCY)
    p.vec('1 - alpha (1 - sigma)', a=(RF_ALPHA,), bsel=1, **both(asm.BC_SCALAR), sx0=keep, sx1=keep,
          c=(RF_ONE,), neg=1, d=(RF_SIGMUN,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('times mu', a=(RF_SIGMUN,), bsel=1, **both(READ_A), ra=(M_ITR1, SC_MU), csel=asm.CSEL_ZERO,
          d=(RF_SIGMUN,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('times sigma', a=(RF_SIGMUN,), bsel=1, **both(asm.BC_SCALAR), sx0=sigma, sx1=sigma,
          csel=asm.CSEL_ZERO, d=(RF_SIGMUN,), wr=1)
    p.kset(0)

    p.label('update')
    # the iterate is read last, after the previous slot's stores have landed
    load_slot(p, RF_ZPW, M_ITR1, ZP + 12, ZP + 8, 12, 'z+')
    load_group(p, RF_LAM, M_ITR1, LAM, 'duals')
    load_group(p, RF_IC, M_CTG1, IC, 'reciprocal products')
    load_slot(p, RF_ZW, M_ITR0, Z + 12, Z + 8, 12, 'z')
    p.after(p.here() - 1, RF_LATENCY)

    p.vec('n = 1/s', ni=4, a=(RF_LAM, 1), b=(RF_IC, 1), csel=asm.CSEL_ZERO, d=(RF_N4, 1), wr=1)
    p.vec('ds', no=2, ni=2, asel=1, b=(RF_ZW, 1, 2), c=(RF_ZPW, 1, -2), neg=1, d=(RF_DS, 1, 2), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('t - 1', ni=4, a=(RF_DS, 1), b=(RF_N4, 1), csel=asm.CSEL_OTHER, **both(asm.BC_SCALAR),
          sx0=minus_one, sx1=minus_one, neg=1, d=(RF_T4, 1), wr=1)
    p.vec('z step', ni=2, a=(RF_ALPHA,), b=(RF_DS, 1), c=(RF_ZW, 1), d=(RF_ZW, 1), wr=1)
    p.after(p.here() - 2, RF_LATENCY)
    p.vec('lambda (t - 1)', ni=4, a=(RF_LAM, 1), b=(RF_T4, 1), csel=asm.CSEL_ZERO, d=(RF_T4, 1), wr=1)
    p.vec('new slacks', no=2, ni=2, asel=1, b=(RF_ZL, 1, 4), c=(RF_ZW, 1, -2), neg=1, d=(RF_S4, 1, 2),
          wr=1)
    store_slot(p, RF_ZW, M_ITR0, Z + 12, Z + 8, 12, 'store z')
    p.vec('dual step', ni=4, a=(RF_SIGMU,), b=(RF_N4, 1), c=(RF_T4, 1), d=(RF_T4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('new duals', ni=4, a=(RF_ALPHA,), b=(RF_T4, 1), c=(RF_LAM, 1), d=(RF_LAM, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('mu sums', ni=4, a=(RF_S4, 1), b=(RF_LAM, 1), c=(RF_MU4, 1), d=(RF_MU4, 1), wr=1)
    last = store_group(p, RF_LAM, M_ITR1, LAM, 'store duals')
    p.after(last, SRAM_LATENCY)

    last = reciprocal_products(p)
    p.after(last, PIVOT_SRAM_LATENCY)

    # barrier terms D = sum of lambda n, g = q - D z - sigma mu (n_l - n_u)
    load_group(p, RF_IC, M_CTG1, IC, 'new reciprocal products')
    load_slot(p, RF_QRW, M_CTG1, QR, QR + 8, 12, 'q r')
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('n = 1/s', ni=4, a=(RF_LAM, 1), b=(RF_IC, 1), csel=asm.CSEL_ZERO, d=(RF_N4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('lambda n', ni=4, a=(RF_LAM, 1), b=(RF_N4, 1), csel=asm.CSEL_ZERO, d=(RF_T4, 1), wr=1)
    p.vec('n lower minus upper', ni=2, asel=1, b=(RF_N4 + 2, 1), c=(RF_N4, 1), neg=1, d=(RF_B12, 1),
          wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('D', ni=2, asel=1, b=(RF_T4, 1), c=(RF_T4 + 2, 1), d=(RF_DD, 1), wr=1)
    p.vec('centring', ni=2, a=(RF_SIGMUN,), b=(RF_B12, 1), csel=asm.CSEL_ZERO, neg=1, d=(RF_B3, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('- D z', ni=2, a=(RF_DD, 1), b=(RF_ZW, 1), c=(RF_B3, 1), neg=1, d=(RF_B3, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('g', ni=2, asel=1, b=(RF_QRW, 1), c=(RF_B3, 1), d=(RF_B3, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    store_group(p, RF_DD, M_ITR0, BDG + 24, 'store D and g', u_base=BDG + 8)
    p.kloop(False, 'update')

    # mu = sum of s lambda over the bounded elements / their count
    p.vec('mu, pairs', ni=2, asel=1, b=(RF_MU4, 1), c=(RF_MU4 + 2, 1), d=(RF_MU4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('mu, per PE', asel=1, b=(RF_MU4,), c=(RF_MU4 + 1,), d=(RF_MU4,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    lanes = p.vec('mu, lanes', b=(RF_MU4,), ps=1, **PASS)
    p.exactly(lanes, 12)
    p.vec('mu, sum', asel=1, bsel=1, bc0=asm.BC_RED0, bc1=asm.BC_RED1, csel=asm.CSEL_OTHER,
          d=(RF_MU4,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('mu', a=(RF_MU4,), bsel=1, **both(READ_A), ra=(M_ITR1, SC_INVNB), csel=asm.CSEL_ZERO,
          d=(RF_MU4,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('store mu', b=(RF_MU4,), ps=1, rmode=asm.RMODE_MIN, w=(M_ITR1, SC_MU), w_src=asm.SRC_RED0,
          s_en=1, s_src=asm.SRC_RED0, s_idx=0, **PASS)
    p.vec('store sigma mu', b=(RF_SIGMUN,), ps=1, rmode=asm.RMODE_MIN, w=(M_ITR1, SC_SIGMU),
          w_src=asm.SRC_RED0, **PASS)


# ---------------------------------------------------------------- forward sweep and ratio test

RF_KF = 25              # input row j of [-K -kff]
RF_AR = 34              # row g of [B A]
RF_ZPP = 27             # pair [x+(k+1) u+(k)], written after the gain rows are spent
RF_MNW = 61             # running minimum, state and input parts
RF_SIGMUF = 63
RF_R_Z, RF_R_LAM, RF_R_IC = 25, 29, 33
RF_R_N4, RF_R_DS, RF_NT4, RF_X4, RF_NTD4 = 37, 41, 45, 49, 53


def forward_sweep(p):
    floor = p.const(-ETA)
    minus_one = p.const(-1.0)
    p.vec('sigma mu of the direction', ra=(M_ITR1, SC_SIGMU), **both(READ_A), d=(RF_SIGMUF,), **COPY)
    p.vec('ratio floor', ni=2, **both(asm.BC_SCALAR), sx0=floor, sx1=floor, d=(RF_MNW, 1), **COPY)
    p.kset(0)

    p.label('forward')
    p.vec('gain rows', no=9, ni=4, tiles=INNER, ra=(M_CTG0, KS, 9, 1, 36), bc0=READ_A,
          bc1=asm.BC_POS_ZERO, d=(RF_KF, 0, 1), **COPY)
    p.vec('[B A] rows', no=12, ni=4, tiles=INNER, ra=(M_DYN0, AB, 12, 1, STAGE_ROWS),
          rb=(M_DYN1, AB, 12, 1, STAGE_ROWS), bc0=READ_A, bc1=READ_B, d=(RF_AR, 0, 1), **COPY)
    load_state_vector(p, RF_PART + 12, M_CTG0, C0, 8, 'c(k)')

    # u+(k) = -([-K -kff] [x+(k) 1])
    p.vec('gain times x+, column 0', a=(RF_KF,), bsel=1, **both(READ_A), ra=(M_ITR1, ZP, 1, 0, 12),
          c=(RF_KF + 8,), d=(RF_PART,), wr=1)
    p.vec('gain times x+', ni=7, a=(RF_KF + 1, 1), bsel=1, **both(READ_A), ra=(M_ITR1, ZP + 1, 1, 0, 12),
          csel=asm.CSEL_ZERO, d=(RF_PART + 1, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    sum_partials(p, 8, RF_SUM)
    p.vec('u+ in PE', b=(RF_SUM,), neg=1, d=(RF_ZPP + 1,), wr=1, **PASS)
    store = p.vec('store u+', ni=4, tiles=INNER, rows=INPUT, b=(RF_SUM,), neg=1, ps=1,
                  w=(M_ITR1, ZP + 8, 1, 0, 12), w_src=asm.SRC_RED0, **PASS)

    # x+(k+1) = [B A] [u+(k) x+(k)] + c(k)
    p.vec('A x+, column 0', a=(RF_AR + 4,), bsel=1, **both(READ_A), ra=(M_ITR1, ZP, 1, 0, 12),
          c=(RF_PART + 12,), d=(RF_PART,), wr=1)
    p.vec('A x+', ni=7, a=(RF_AR + 5, 1), bsel=1, **both(READ_A), ra=(M_ITR1, ZP + 1, 1, 0, 12),
          csel=asm.CSEL_ZERO, d=(RF_PART + 1, 1), wr=1)
    p.exactly(store, 12)
    p.vec('B u+', ni=4, a=(RF_AR, 1), bsel=1, **both(asm.BC_RED0), c=(RF_PART, 1),
          d=(RF_PART, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    sum_partials(p, 8, RF_ZPP)
    last = store_state_vector(p, RF_ZPP, M_ITR1, ZP + 12, 12, 'store x+', rows=STATE)

    # ratio test of slot k against the current iterate
    # the duals are read last, after the x+ stores on the same port have landed
    load_group(p, RF_R_IC, M_CTG1, IC, 'reciprocal products')
    load_slot(p, RF_R_Z, M_ITR0, Z + 12, Z + 8, 12, 'z')
    load_group(p, RF_R_LAM, M_ITR1, LAM, 'duals')
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('n = 1/s', ni=4, a=(RF_R_LAM, 1), b=(RF_R_IC, 1), csel=asm.CSEL_ZERO, d=(RF_R_N4, 1), wr=1)
    p.vec('ds', no=2, ni=2, asel=1, b=(RF_R_Z, 1, 2), c=(RF_ZPP, 1, -2), neg=1, d=(RF_R_DS, 1, 2), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('-t', ni=4, a=(RF_R_DS, 1), b=(RF_R_N4, 1), csel=asm.CSEL_ZERO, d=(RF_NT4, 1), wr=1)
    p.vec('t - 1', ni=4, a=(RF_R_DS, 1), b=(RF_R_N4, 1), csel=asm.CSEL_OTHER, **both(asm.BC_SCALAR),
          sx0=minus_one, sx1=minus_one, neg=1, d=(RF_X4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('-t of the duals', ni=4, a=(RF_SIGMUF,), b=(RF_R_IC, 1), c=(RF_X4, 1), d=(RF_NTD4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('slot minimum, 4', ni=4, op=asm.PE_MIN, b=(RF_NT4, 1), c=(RF_NTD4, 1), d=(RF_NT4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('slot minimum, 2', ni=2, op=asm.PE_MIN, b=(RF_NT4, 1), c=(RF_NT4 + 2, 1), d=(RF_NT4, 1), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    p.vec('running minimum, state', op=asm.PE_MIN, rows=STATE, b=(RF_NT4,), c=(RF_MNW,), d=(RF_MNW,), wr=1)
    last = p.vec('running minimum, input', op=asm.PE_MIN, rows=INPUT, b=(RF_NT4 + 1,), c=(RF_MNW + 1,),
                 d=(RF_MNW + 1,), wr=1)
    p.kloop(False, 'forward')
    p.after(last, RF_LATENCY)

    # alpha = -eta / min(-eta, -t)
    p.vec('ratio, per PE', op=asm.PE_MIN, b=(RF_MNW,), c=(RF_MNW + 1,), d=(RF_MNW,), wr=1)
    p.after(p.here() - 1, RF_LATENCY)
    lanes = p.vec('ratio, lanes', op=asm.PE_MIN, b=(RF_MNW,), c=(RF_MNW,), ps=1, rmode=asm.RMODE_MIN)
    p.vec('-eta', **both(asm.BC_SCALAR), sx0=floor, sx1=floor, d=(RF_MNW + 1,), **COPY)
    p.exactly(lanes, 12)
    ratio = p.vec('ratio', op=asm.PE_MIN, bsel=1, bc0=asm.BC_RED0, bc1=asm.BC_RED1, csel=asm.CSEL_OTHER,
                  ps=1, rmode=asm.RMODE_MIN, piv=asm.PIV_RECIP)
    p.exactly(ratio, 28)
    last = p.vec('alpha', a=(RF_MNW + 1,), bsel=1, **both(asm.BC_PIVOT), csel=asm.CSEL_ZERO, ps=1,
                 rmode=asm.RMODE_MIN, w=(M_ITR1, SC_ALPHA), w_src=asm.SRC_RED0)
    p.after(last, SRAM_LATENCY)


# ---------------------------------------------------------------- whole program

def build():
    p = Program('interior-point solver')
    prologue(p)
    p.label('iteration')
    p.itstart()
    update_pass(p)
    factor_sweep(p)
    forward_sweep(p)
    p.check(asm.SX_SCALAR + 0, asm.SX_TOL)
    p.iter('iteration')
    p.halt()
    return p
