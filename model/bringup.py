# ============================================================================
# bringup.py
# Datapath bring-up program and its load data
# ============================================================================

import numpy as np

import asm
from asm import Program

REGIONS = {
    0: [(0, 32, 'A rows 0 to 3')],
    1: [(0, 32, 'A rows 4 to 7')],
    2: [], 3: [],
    4: [(0, 132, 'x(k) and u(k)')],
    5: [],
}

# register-file words
RF_A = 0          # row g of A, 8 words
RF_PART = 8       # partial products, 8 words
RF_SUM = 16       # adder tree, 7 words
RF_Y = 22
RF_NORM = 23

FMA_COPY = dict(asel=1, bsel=1, csel=asm.CSEL_ZERO)


def build():
    p = Program('bring-up')
    big = p.const(1.0e30)

    # load A into the register files
    load = p.vec('load A rows', no=8, ni=4, tiles=asm.TILES_INNER,
                 ra=(asm.DYN0, 0, 8, 1), rb=(asm.DYN1, 0, 8, 1),
                 bc0=asm.BC_READ_A, bc1=asm.BC_READ_B, d=(RF_A, 0, 1), wr=1, **FMA_COPY)
    p.after(load, 6)

    p.label('iteration')
    p.itstart()
    p.kset(0)

    # x(k+1) = A x(k), one partial product per column
    p.label('stage')
    products = p.vec('A x(k) columns', ni=8, rows=asm.ROWS_STATE, a=(RF_A, 1), bsel=1,
                     ra=(asm.ITR0, 0, 1, 0, 12), bc0=asm.BC_READ_A, bc1=asm.BC_READ_A,
                     csel=asm.CSEL_ZERO, d=(RF_PART, 1), wr=1)
    p.after(products, 6)
    level1 = p.vec('sum 8 to 4', ni=4, rows=asm.ROWS_STATE, asel=1, b=(RF_PART, 1),
                   c=(RF_PART + 4, 1), d=(RF_SUM, 1), wr=1)
    p.after(level1, 6)
    level2 = p.vec('sum 4 to 2', ni=2, rows=asm.ROWS_STATE, asel=1, b=(RF_SUM, 1),
                   c=(RF_SUM + 2, 1), d=(RF_SUM + 4, 1), wr=1)
    p.after(level2, 6)
    level3 = p.vec('sum 2 to 1', rows=asm.ROWS_STATE, asel=1, b=(RF_SUM + 4,),
                   c=(RF_SUM + 5,), d=(RF_Y,), wr=1)
    p.after(level3, 6)

    # write x(k+1) and u(k) through single-tile reductions
    p.vec('x(k+1) rows 0 to 3', ni=4, tiles=asm.TILES_INNER, rows=asm.ROWS_STATE, asel=1,
          b=(RF_Y,), csel=asm.CSEL_ZERO, ps=1, w=(asm.ITR0, 12, 1, 0, 12), w_src=asm.SRC_RED0)
    upper = p.vec('x(k+1) rows 4 to 7', ni=4, tiles=asm.TILES_INNER, rows=asm.ROWS_STATE, asel=1,
                  b=(RF_Y,), csel=asm.CSEL_ZERO, ps=1, w=(asm.ITR0, 16, 1, 0, 12), w_src=asm.SRC_RED1)
    p.vec('u(k) from rows 0 to 3', ni=4, tiles=asm.TILES_INNER, rows=asm.ROWS_STATE, asel=1,
          b=(RF_Y,), csel=asm.CSEL_ZERO, ps=1, w=(asm.ITR0, 8, 1, 0, 12), w_src=asm.SRC_RED0)

    # |y|^2 through both lanes, then square root and reciprocal
    squares = p.vec('squares', ni=2, rows=asm.ROWS_STATE, a=(RF_Y,), b=(RF_Y,),
                    csel=asm.CSEL_ZERO, ps=1)
    p.vec('min of y', op=asm.PE_MIN, rows=asm.ROWS_STATE, b=(RF_Y,), c=(RF_Y,), ps=1,
          rmode=asm.RMODE_MIN, s_en=1, s_src=asm.SRC_RED0, s_idx=1)
    p.vec('min of negative y', op=asm.PE_CMIN, rows=asm.ROWS_STATE, a=(RF_Y,), b=(RF_Y,),
          csel=asm.CSEL_OTHER, bc0=asm.BC_SCALAR, bc1=asm.BC_SCALAR, sx0=big, sx1=big,
          ps=1, rmode=asm.RMODE_MIN, s_en=1, s_src=asm.SRC_RED1, s_idx=2)
    p.exactly(squares, 12)
    p.vec('|y|^2, square root', asel=1, bsel=1, csel=asm.CSEL_OTHER, bc0=asm.BC_RED0,
          bc1=asm.BC_RED1, d=(RF_NORM,), wr=1, ps=1, rmode=asm.RMODE_MIN, piv=asm.PIV_SQRT,
          w=(asm.ITR0, 8, 0, 0, 12), w_src=asm.SRC_PIVOT, s_en=1, s_src=asm.SRC_RED0, s_idx=0)
    last = p.vec('|y|^2, reciprocal', asel=1, bsel=1, csel=asm.CSEL_OTHER, bc0=asm.BC_RED0,
                 bc1=asm.BC_RED1, ps=1, rmode=asm.RMODE_MIN, piv=asm.PIV_RECIP,
                 w=(asm.ITR0, 9, 0, 0, 12), w_src=asm.SRC_PIVOT)

    # next stage reads x(k+1) once it has landed
    p.after(upper, 14)
    p.kloop(False, 'stage')

    p.after(last, 30)
    p.check(asm.SX_SCALAR + 2, asm.SX_SCALAR + 1)
    p.iter('iteration')
    p.halt()
    return p


def problem(seed, nx, nu, stages):
    rng = np.random.default_rng(seed)
    a = np.zeros((8, 8))
    a[:nx, :nx] = rng.uniform(-1, 1, (nx, nx)) * 0.6 / np.sqrt(nx)
    x0 = np.zeros(8)
    x0[:nx] = rng.uniform(0.5, 2.0, nx) * rng.choice([-1, 1], nx)
    return a.astype(np.float32), x0.astype(np.float32)


def load_beats(a, x0):
    beats = []

    def put(host_mem, address, value):
        word = asm.fbits(float(value))
        beats.append((1 << 60) | (host_mem << 56) | (address << 32) | word)

    for row in range(8):
        for col in range(8):
            put(0 if row < 4 else 1, 8 * (row % 4) + col, a[row, col])
    for i in range(8):
        put(4, i, x0[i])
    return beats
