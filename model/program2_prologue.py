# ============================================================================
# program2_prologue.py
# Prologue of the correction-solve program
# ============================================================================

import asm2
import layout
from asm2 import rf, read, write
from program2 import (ALL, LANE0, LOAD_DISTANCE, XMIN, UMIN, Q_ROW, R_ROW, QN_ROW, IDENTITY, COUNT,
                      DYN0, DYN1, CTG0, CTG1, ITR0, ITR1)

# ---------------------------------------------------------------- load image
# start table row of PE t at ST0 + 25t, of PE t + 4 at ST1 + 25t
TABLE_ROW = 25
R_COLUMN = 0
Q_COLUMN = 4
IDENTITY_COLUMN = 12
XMIN_COLUMN, UMIN_COLUMN = 21, 22           # xmax and umax two columns further on

A_WORD = layout.AB + 4                      # A(0)(r, l) at 12 (r mod 4) + 4 + l
ROW_WORDS = 12

# ---------------------------------------------------------------- register-file scratch
# in the factor sweep's banks, free until the sweep
A_COLUMN = 32                               # A(0)(g, l) at 32 + g in PE l
X_WORD = 40                                 # x(0)(l) in PE l
C_WORDS = 41                                # c(0)(g) at 41 + g in PE 0


def sources(lane0, lane1):
    """Broadcast codes: read channel lane0 to PEs 0 to 3, lane1 to PEs 4 to 7."""
    return [asm2.BC_READ + lane0] * 4 + [asm2.BC_READ + lane1] * 4


def tile_load(code, note, needs=(), **fields):
    """PEs t and t + 4 capture their own broadcast word in element t."""
    return code.op(note, needs, inner=4, lmask=fields.pop('lmask', ALL), lmode=3, **fields)


def prologue(code):
    """Persistent register-file words from the load image, c'(0) over c(0),
    A(0) = +0 and S1 = +0."""
    # input bounds, with the lane 1 table's zeros in PEs 0 to 3
    inputs = tile_load(code, 'umin and umax', outer=2, bc=sources(2, 0),
                       r0=read(CTG1, layout.ST0 + UMIN_COLUMN, inner=TABLE_ROW, outer=2),
                       r2=read(CTG1, layout.ST1 + UMIN_COLUMN, inner=TABLE_ROW, outer=2),
                       laddr=rf(UMIN, outer=1))

    # PE 0's umin word is always +0, and its pass gives S1 and the A(0) words
    # +0 where a command with no lane enabled would give -0.
    zero_pass = dict(bsel=1, pass_en=1, pass_tile=(0, 0), b=rf(UMIN))
    code.op('count; S1 = +0', [(inputs, LOAD_DISTANCE)], r0=read(ITR1, layout.SC_INVNB), bc=sources(0, 0),
            lmask=1, laddr=rf(COUNT), sen=1, ssrc=asm2.SRC_LANE0, sidx=1, **zero_pass)

    # state bounds
    tile_load(code, 'xmin and xmax', outer=2, bc=sources(0, 2),
              r0=read(CTG1, layout.ST0 + XMIN_COLUMN, inner=TABLE_ROW, outer=2),
              r2=read(CTG1, layout.ST1 + XMIN_COLUMN, inner=TABLE_ROW, outer=2),
              laddr=rf(XMIN, outer=1))

    # A(0) by columns, x(0) and c(0)
    for memory, first in ((DYN0, 0), (DYN1, 4)):
        tile_load(code, 'A(0) rows %d to %d' % (first, first + 3), outer=4, bc=sources(0, 2),
                  r0=read(memory, A_WORD, inner=1, outer=ROW_WORDS),
                  r2=read(memory, A_WORD + 4, inner=1, outer=ROW_WORDS),
                  laddr=rf(A_COLUMN + first, outer=1))
    tile_load(code, 'x(0)', bc=sources(0, 2), r0=read(ITR0, layout.Z, inner=1),
              r2=read(ITR0, layout.Z + 4, inner=1), laddr=rf(X_WORD))

    # An element may not read the word that its own write channel has in
    # flight, so c(0) comes to PE 0 first rather than as the addend's broadcast.
    addends = code.op('c(0) to PE 0', inner=8, r0=read(ITR0, layout.C0, inner=1), bc=sources(0, 0), lmask=1,
                      laddr=rf(C_WORDS, inner=1))

    # c'(0), in the model's order
    code.op("c'(0) = A(0) x(0) + c(0)", [(addends, LOAD_DISTANCE)], inner='nx', mask=ALL,
            size=asm2.SIZE_STATE, a=rf(A_COLUMN, inner=1), b=rf(X_WORD), csel=asm2.CSEL_ADDEND, add_pe=0,
            c=rf(C_WORDS, inner=1), ps=1, w0=write(ITR0, asm2.SRC_EIGHT, layout.C0, inner=1))

    # R rows, with zeros in PEs 0 to 3
    # R is symmetric, so R(a, a + m) is read as R(a + m, a) from column a of
    # row a + m. Rows 4 and up are the lane 1 table, whose R columns are zero.
    tile_load(code, 'R rows, rotated', outer=4, bc=sources(2, 0),
              r0=read(CTG1, layout.ST0 + R_COLUMN, inner=TABLE_ROW + 1, outer=TABLE_ROW),
              r2=read(CTG1, layout.ST1 + R_COLUMN, inner=TABLE_ROW + 1),
              laddr=rf(R_ROW, outer=1))

    # Q rows, with the zero pass over A(0)
    # The R rows go first, because the first element here would write
    # through write channel 0 in the cycle of c'(0)'s last eight-input sum.
    # Past column 7 of Q the reads run into the identity row, whose words
    # there are zero, so every rotated row ends in zeros.
    tile_load(code, 'Q rows, rotated; A(0) = +0', outer=8, bc=sources(0, 2),
              r0=read(CTG1, layout.ST0 + Q_COLUMN, inner=TABLE_ROW + 1, outer=1),
              r2=read(CTG1, layout.ST1 + Q_COLUMN + 4, inner=TABLE_ROW + 1, outer=1),
              laddr=rf(Q_ROW, outer=1),
              w0=write(DYN0, asm2.SRC_LANE0, A_WORD, inner=ROW_WORDS, outer=1),
              w1=write(DYN1, asm2.SRC_LANE0, A_WORD, inner=ROW_WORDS, outer=1), **zero_pass)

    # Q(N) rows, 0 to 3 from ctg0 and 4 to 7 from ctg1
    tile_load(code, 'Q(N) rows', outer=8, bc=sources(0, 1),
              r0=read(CTG0, layout.QN0, inner=8, outer=1), r1=read(CTG1, layout.QN1, inner=8, outer=1),
              laddr=rf(QN_ROW, outer=1))

    # 4 x 4 identity in PEs 0 to 3
    return tile_load(code, 'identity rows', outer=4, bc=sources(0, 0), lmask=LANE0,
                     r0=read(CTG1, layout.ST0 + IDENTITY_COLUMN, inner=TABLE_ROW, outer=1),
                     laddr=rf(IDENTITY, outer=1))
