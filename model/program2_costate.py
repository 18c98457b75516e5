# ============================================================================
# program2_costate.py
# Costate pass of the correction-solve program
# ============================================================================

import asm2
from asm2 import rf, write
from program2 import (ALL, LANE0, LANE1, XMIN, XMAX, Q_ROW, QN_ROW, SX_FLOOR, DYN0, DYN1, CTG0, CTG1, ITR0,
                      ITR1, own, before)
import program2_vectors as vectors
from program2_vectors import Loop, loads, SX_SIGMA_MU, FULL_STAGES, VECTOR_BANKS

# ---------------------------------------------------------------- register-file map
# Q(l, g) at 24 + g in PE l, over the mu and ratio accumulators, the identity
# and the count, which nothing reads after the last iteration
Q_FULL = 24

# stage k in its own bank, state g of x(k) in PE g
Z, POINT, LAMBDA_L, LAMBDA_U, LINEAR, A_TERM, V_TERM = range(32, 39)
A_ROW = 39                      # A(k)(l, g) at 39 + g in PE l
NEG_L, NEG_U = 47, 48           # negated slack, floored, then s lambda
RECIP_L, RECIP_U = 49, 50       # 1 / (s lambda), then n, then lambda n
DIAGONAL, CORRECTION, MOVE, ADDEND = 51, 52, 53, 54
PRODUCT = 55                    # Q(l, g) x+(l), with D x+ + g in PE g, at 55 + g
COSTATE = 63                    # costate(k)(g) in PE g

# ---------------------------------------------------------------- SRAM map
# costate(k)(g) at ctg0 356 + 4k + g for g < 4 and ctg1 316 + 4k + g - 4,
# k = 1 .. N
COSTATE_LANE0 = (CTG0, 356)
COSTATE_LANE1 = (CTG1, 316)

STATES = dict(mask=ALL, size=asm2.SIZE_STATE)


def full_rows(body):
    """Q(l, g) for every g in PE l, from the rows Q(s, s + m) at Q_ROW + m in
    PE s, each word captured by PEs s and s + m in the mirror mode."""
    for s in range(8):
        body.op('Q(%d, %d + m) to PEs %d and %d + m' % (s, s, s, s), inner=8 - s, mask=1 << s, asel=1,
                b=rf(Q_ROW, inner=1), csel=asm2.CSEL_ZERO, ps=1, ksrc=asm2.KSRC_EIGHT, kmask=1 << s, kmode=1,
                moff=s, kmirror=1, kx=2 * s, kx_step=1, kaddr=rf(Q_FULL))


def state_terms(body, stage_range):
    """D x+ + g of the state elements of x(k) into ADDEND, with D formed
    again from z, the duals and the bounds, and g = g_aff + sigma mu v + a,
    as D (x+ - z) + (q + sigma mu v + a)."""
    def command(note, **fields):
        return body.op(note, **dict(STATES, cr=stage_range, wr=1, **fields))

    # x(k) lies in slot k - 1
    def load(note, memory, base, stride, target):
        return loads(body, note, target, (memory, base % 512, 1, 0, stride),
                     (memory, (base + 4) % 512, 1, 0, stride), load_range=stage_range)

    load('load z', ITR0, 0, 12, Z)
    load('load the corrected point', ITR0, 120, 12, POINT)
    load('load lambda_l', ITR1, -24, 24, LAMBDA_L)
    load('load lambda_u', ITR1, -12, 24, LAMBDA_U)
    load('load q', CTG1, 348, 12, LINEAR)
    load('load a', CTG0, 228, 12, A_TERM)
    load('load v', ITR0, 316, 12, V_TERM)

    # slacks and reciprocals, as the update forms them
    command('low - z', neg=1, asel=1, b=own(Z), c=rf(XMIN), d=own(NEG_L))
    command('z - high', neg=1, asel=1, b=rf(XMAX), c=own(Z), d=own(NEG_U))
    floor = dict(op=asm2.PE_MIN, csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_FLOOR)
    for side, word, lam in ((0, NEG_L, LAMBDA_L), (1, NEG_U, LAMBDA_U)):
        command('min(slack %d, -floor)' % side, b=own(word), d=own(word), **floor)
        command('floored slack %d x lambda' % side, neg=1, a=own(word), b=own(lam), csel=asm2.CSEL_ZERO,
                d=own(word))
    for side, word, target in ((0, NEG_L, RECIP_L), (1, NEG_U, RECIP_U)):
        for lane in range(2):
            body.op('1 / (s lambda), side %d, lane %d' % (side, lane), inner=4, bsel=1, size=asm2.SIZE_STATE,
                    pr=stage_range, pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=own(word),
                    pop=asm2.POP_RECIP, psrc=lane, ksrc=asm2.KSRC_RECIP, kmask=(LANE0, LANE1)[lane], kmode=3,
                    kaddr=own(target))
    for side, word, lam in ((0, RECIP_L, LAMBDA_L), (1, RECIP_U, LAMBDA_U)):
        command('n_%d' % side, a=own(lam), b=own(word), csel=asm2.CSEL_ZERO, d=own(word))
        command('lambda_%d n_%d' % (side, side), a=own(lam), b=own(word), csel=asm2.CSEL_ZERO, d=own(word))
    command('D', asel=1, b=own(RECIP_L), c=own(RECIP_U), d=own(DIAGONAL))

    command('sigma mu v + a', a=own(V_TERM), bsel=1, bc=asm2.BC_SCALAR, sx=SX_SIGMA_MU, c=own(A_TERM),
            d=own(CORRECTION))
    command('q + sigma mu v + a', asel=1, b=own(LINEAR), c=own(CORRECTION), d=own(CORRECTION))
    command('x+ - z', neg=1, asel=1, b=own(Z), c=own(POINT), d=own(MOVE))
    return command('D x+ + g', a=own(DIAGONAL), b=own(MOVE), c=own(CORRECTION), d=own(ADDEND))


def store(body, stage_range, offset=0):
    """costate(k) to SRAM, both lanes in one pass of each tile."""
    return body.op('store the costate', inner=4, bsel=1, size=asm2.SIZE_STATE, ps_s=offset, pr=stage_range,
                   pass_en=3, pass_tile=(0, 0), pass_step=1, b=own(COSTATE),
                   w0=write(COSTATE_LANE0[0], asm2.SRC_LANE0, COSTATE_LANE0[1], inner=1, stage=4),
                   w1=write(COSTATE_LANE1[0], asm2.SRC_LANE1, COSTATE_LANE1[1], inner=1, stage=4))


def terminal_stage(code):
    """costate(N) = (Q(N) + D(N)) x+(N) + g(N) in the bank of stage N, with
    the full rows of Q for the stages below."""
    body = Loop(down=True)
    full_rows(body)

    # The sum reads the addend of a PE beyond nx, which the size bound disables.
    body.op('addend = +0 in every PE', mask=ALL, asel=1, bsel=1, bc=asm2.BC_POS_ZERO, csel=asm2.CSEL_ZERO,
            d=own(ADDEND), wr=1)
    state_terms(body, asm2.RANGE_ALWAYS)
    body.op('costate(N)', inner=8, cr=asm2.RANGE_ALWAYS, a=rf(QN_ROW, inner=1), b=own(POINT),
            csel=asm2.CSEL_ADDEND, add_pe=0, add_step=1, c=own(ADDEND), ps=1, ksrc=asm2.KSRC_EIGHT, kmask=0,
            kmode=1, kaddr=own(COSTATE), **STATES)
    store(body, asm2.RANGE_ALWAYS)
    body.start = code.cycle
    first, _ = body.place(code)
    code.records[first] = dict(code.records[first], ctl=asm2.CTL_KSET,
                               arg=asm2.loop_arg(True, 1, asm2.START_N, *VECTOR_BANKS))


def costate_stage(code, entry):
    """costate(k) = (Q + D(k)) x+(k) + g(k) + A(k)' costate(k + 1), a loop
    down from N - 1 with two stages in flight: the terms and products of
    stage i, and the sum and store of stage i + 1."""
    stages = asm2.RANGE_STATE_STAGES
    body = Loop(down=True, in_flight=2)
    # a column of A an instruction, so that the loads fill the waits of the chain
    for g in range(8):
        loads(body, 'A column %d' % g, A_ROW + g, (DYN0, 4 + g, 12, 0, 48), (DYN1, 4 + g, 12, 0, 48),
              load_range=stages)
    state_terms(body, stages)
    body.op('Q(l, g) x+(l), with D x+ + g in PE g', inner=8, cr=stages, a=rf(Q_FULL, inner=1), b=own(POINT),
            csel=asm2.CSEL_ADDEND, add_pe=0, add_step=1, c=own(ADDEND), d=own(PRODUCT, inner=1), wr=1, **STATES)
    body.op("costate(k) = sum of A(k)(l, g) costate(k + 1)(l) + products", inner=8, cs=1, cr=stages,
            a=own(A_ROW, inner=1), b=before(COSTATE), c=own(PRODUCT, inner=1), ps=1, ksrc=asm2.KSRC_EIGHT,
            kmask=0, kmode=1, kaddr=own(COSTATE), **STATES)
    last = store(body, stages, 1)
    end = body.close(code, entry)
    body.leave(code, [(last, vectors.SRAM_TAIL)])
    return end


def costate_pass(code):
    """The costate of the last corrected point, k = N down to 1, once after
    the last iteration."""
    first = len(code.records)
    terminal_stage(code)
    return costate_stage(code, [(index, FULL_STAGES) for index in range(first, len(code.records))])
