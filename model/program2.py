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

OWN, BEFORE, AFTER = asm2.STAGE_OWN, asm2.STAGE_BEFORE, asm2.STAGE_AFTER
FACTOR_BANKS = (2, 48)

# scalar sources
SX_FLOOR = 0
SX_ALPHA = asm2.SX_SCALAR + 1

CONSTANTS = [0xAB800000]        # -2^-40, the negated slack floor

# ---------------------------------------------------------------- register-file map
# persistent words
XMIN, XMAX, UMIN, UMAX = 0, 1, 2, 3
Q_ROW = 4                       # Q(g, b) at 4 + b in PE g
R_ROW = 12                      # R(a, b) at 12 + b in PE 4 + a
QN_ROW = 16                     # Q(N)(g, s) at 16 + s in PE g
MU = 24                         # running sum of s lambda of the PE's elements

# stage bank of the factor sweep
P_ROW = 32                      # row g of P(k), 8 words, then p(k)(g)
P_VECTOR = 40

# update scratch, one slack pair an element
UPDATE = 96
U_Z, U_NEWTON, U_LAMBDA_L, U_LAMBDA_U, U_STEP_L, U_STEP_U, U_LINEAR = range(UPDATE, UPDATE + 7)
(U_MOVE, U_Z_NEW, U_NEG_L, U_NEG_U, U_LAMBDA_L_NEW, U_LAMBDA_U_NEW, U_FLOOR_L, U_FLOOR_U,
 U_PRODUCT_L, U_PRODUCT_U, U_RECIP_L, U_RECIP_U, U_N_L, U_N_U, U_TERM_L, U_TERM_U,
 U_DIAGONAL) = range(UPDATE + 7, UPDATE + 24)

# ---------------------------------------------------------------- SRAM map (memory map 5.4 and 5.6)
ITR0, ITR1, CTG1 = 'itr0', 'itr1', 'ctg1'
SLOT = 24                       # words of a slot in itr1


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


def tile_loads(code, note, memory, base, stage, target, needs=()):
    """One word a PE, read by tiles: lane 0 on channel 0 (port 1), lane 1 on
    channel 2 (port 0), PEs t and t + 4 capturing in element t."""
    bc = [asm2.BC_READ + 0] * 4 + [asm2.BC_READ + 2] * 4
    return code.op(note, needs, inner=4, bc=bc,
                   r0=read(memory, base, inner=1, stage=stage),
                   r2=read(memory, base + 4, inner=1, stage=stage),
                   lmask=ALL, lmode=3, laddr=rf(target, inner=0))


def pass_stores(code, note, word, memory, base, stage, needs=()):
    """Word `word` of every state PE to SRAM, one lane at a time, tile by
    tile, through the lane sum."""
    out = []
    for lane in range(2):
        out.append(code.op('%s, lane %d' % (note, lane), needs, inner=4, bsel=1, size=asm2.SIZE_STATE,
                           pass_en=1 << lane, pass_tile=(0, 0), pass_step=1, b=rf(word),
                           w0=write(memory, asm2.SRC_LANE0 + lane, base + 4 * lane, inner=1, stage=stage)))
    return out


def update_state_round(code, slot_offset):
    """Step, slacks, duals, reciprocals, mu and barrier terms of the state
    elements of the stage in progress (i), whose duals sit in slot
    i + slot_offset. Returns the instructions that write D and the move."""
    slot_base = (SLOT * slot_offset) % 512

    # loads
    z = tile_loads(code, 'load z', ITR0, 0, 12, U_Z)
    newton = tile_loads(code, 'load the Newton point', ITR0, 120, 12, U_NEWTON)
    lam_l = tile_loads(code, 'load lambda_l', ITR1, slot_base, SLOT, U_LAMBDA_L)
    lam_u = tile_loads(code, 'load lambda_u', ITR1, (slot_base + 12) % 512, SLOT, U_LAMBDA_U)
    step_l = tile_loads(code, 'load the dual step of the lower bound', ITR1, (240 + slot_base) % 512,
                        SLOT, U_STEP_L)
    step_u = tile_loads(code, 'load the dual step of the upper bound', ITR1, (252 + slot_base) % 512,
                        SLOT, U_STEP_U)
    linear = tile_loads(code, 'load q', CTG1, (360 + 12 * slot_offset) % 512, 12, U_LINEAR)

    # step and slacks
    alpha = dict(bsel=1, bc=asm2.BC_SCALAR, sx=SX_ALPHA)
    move = code.op('Newton point - z', [(z, LOAD_DISTANCE), (newton, LOAD_DISTANCE)],
                   **state_round(neg=1, asel=1, b=rf(U_Z), c=rf(U_NEWTON), d=rf(U_MOVE), wr=1))
    z_new = code.op('z + alpha (Newton point - z)', [(move, RF_DISTANCE)],
                    **state_round(a=rf(U_MOVE), c=rf(U_Z), d=rf(U_Z_NEW), wr=1, **alpha))
    lambda_l = code.op('lambda_l + alpha step_l', [(lam_l, LOAD_DISTANCE), (step_l, LOAD_DISTANCE)],
                       **state_round(a=rf(U_STEP_L), c=rf(U_LAMBDA_L), d=rf(U_LAMBDA_L_NEW), wr=1, **alpha))
    lambda_u = code.op('lambda_u + alpha step_u', [(lam_u, LOAD_DISTANCE), (step_u, LOAD_DISTANCE)],
                       **state_round(a=rf(U_STEP_U), c=rf(U_LAMBDA_U), d=rf(U_LAMBDA_U_NEW), wr=1, **alpha))
    negated_l = code.op('xmin - z', [(z_new, RF_DISTANCE)],
                        **state_round(neg=1, asel=1, b=rf(U_Z_NEW), c=rf(XMIN), d=rf(U_NEG_L), wr=1))
    negated_u = code.op('z - xmax',
                        **state_round(neg=1, asel=1, b=rf(XMAX), c=rf(U_Z_NEW), d=rf(U_NEG_U), wr=1))

    # floored slacks, then floor x lambda
    floor = dict(bsel=0, csel=asm2.CSEL_OTHER, bc=asm2.BC_SCALAR, sx=SX_FLOOR)
    floor_l = code.op('min(xmin - z, -floor)', [(negated_l, RF_DISTANCE)],
                      **state_round(op=asm2.PE_MIN, b=rf(U_NEG_L), d=rf(U_FLOOR_L), wr=1, **floor))
    floor_u = code.op('min(z - xmax, -floor)', [(negated_u, RF_DISTANCE)],
                      **state_round(op=asm2.PE_MIN, b=rf(U_NEG_U), d=rf(U_FLOOR_U), wr=1, **floor))
    product_l = code.op('floored lower slack x lambda_l', [(floor_l, RF_DISTANCE)],
                        **state_round(neg=1, a=rf(U_FLOOR_L), b=rf(U_LAMBDA_L_NEW), csel=asm2.CSEL_ZERO,
                                      d=rf(U_PRODUCT_L), wr=1))
    product_u = code.op('floored upper slack x lambda_u', [(floor_u, RF_DISTANCE)],
                        **state_round(neg=1, a=rf(U_FLOOR_U), b=rf(U_LAMBDA_U_NEW), csel=asm2.CSEL_ZERO,
                                      d=rf(U_PRODUCT_U), wr=1))
    mu_l = code.op('mu + s_l lambda_l',
                   **state_round(neg=1, a=rf(U_NEG_L), b=rf(U_LAMBDA_L_NEW), c=rf(MU), d=rf(MU), wr=1))
    mu_u = code.op('mu + s_u lambda_u', [(mu_l, RF_DISTANCE)],
                   **state_round(neg=1, a=rf(U_NEG_U), b=rf(U_LAMBDA_U_NEW), c=rf(MU), d=rf(MU), wr=1))

    # reciprocals, a PE at a time: the pivot result goes back to its PE and to itr1
    recips = []
    for side, (product, target, word) in enumerate(((product_l, U_RECIP_L, 240), (product_u, U_RECIP_U, 252))):
        for lane in range(2):
            recips.append(code.op('1 / (s lambda), side %d, lane %d' % (side, lane),
                                  [(product, RF_DISTANCE)], inner=4, bsel=1, size=asm2.SIZE_STATE,
                                  pass_en=1 << lane, pass_tile=(0, 0), pass_step=1,
                                  b=rf(U_PRODUCT_L + side), pop=asm2.POP_RECIP, psrc=lane,
                                  ksrc=asm2.KSRC_RECIP, kmask=LANE0 if lane == 0 else LANE1, kmode=3,
                                  kaddr=rf(target),
                                  w0=write(ITR1, asm2.SRC_RECIP, (word + slot_base + 4 * lane) % 512,
                                           inner=1, stage=SLOT)))

    # n, D and g
    n_l = code.op('n_l = lambda_l / (s_l lambda_l)', [(recips[1], PIVOT_CAPTURE)],
                  **state_round(a=rf(U_LAMBDA_L_NEW), b=rf(U_RECIP_L), csel=asm2.CSEL_ZERO, d=rf(U_N_L), wr=1))
    n_u = code.op('n_u', [(recips[3], PIVOT_CAPTURE)],
                  **state_round(a=rf(U_LAMBDA_U_NEW), b=rf(U_RECIP_U), csel=asm2.CSEL_ZERO, d=rf(U_N_U), wr=1))
    term_l = code.op('lambda_l n_l', [(n_l, RF_DISTANCE)],
                     **state_round(a=rf(U_LAMBDA_L_NEW), b=rf(U_N_L), csel=asm2.CSEL_ZERO, d=rf(U_TERM_L), wr=1))
    term_u = code.op('lambda_u n_u', [(n_u, RF_DISTANCE)],
                     **state_round(a=rf(U_LAMBDA_U_NEW), b=rf(U_N_U), csel=asm2.CSEL_ZERO, d=rf(U_TERM_U), wr=1))
    diagonal = code.op('D', [(term_u, RF_DISTANCE)],
                       **state_round(asel=1, b=rf(U_TERM_L), c=rf(U_TERM_U), d=rf(U_DIAGONAL), wr=1))

    # stores of the new iterate and duals
    stores = pass_stores(code, 'store z', U_Z_NEW, ITR0, 0, 12, [(z_new, RF_DISTANCE)])
    stores += pass_stores(code, 'store lambda_l', U_LAMBDA_L_NEW, ITR1, slot_base, SLOT)
    stores += pass_stores(code, 'store lambda_u', U_LAMBDA_U_NEW, ITR1, (slot_base + 12) % 512, SLOT)
    return {'diagonal': diagonal, 'z': z_new, 'mu': mu_u, 'stores': stores}


def terminal_stage(code):
    """Update of x(N) and P(N) = Q(N) + D(N), p(N) = g(N) in the stage bank
    of N."""
    code.op('i = N', ctl='KSET', loop=(True, 1, asm2.START_N) + FACTOR_BANKS)
    code.op('mu = -0', **state_round(mask=ALL, size=asm2.SIZE_NONE, asel=1, bsel=1, bc=asm2.BC_NEG_ZERO,
                                     csel=asm2.CSEL_ZERO, d=rf(MU), wr=1))
    done = update_state_round(code, -1)
    code.op('p(N) = q - D z', [(done['diagonal'], RF_DISTANCE)],
            **state_round(neg=1, a=rf(U_DIAGONAL), b=rf(U_Z_NEW), c=rf(U_LINEAR),
                          d=rf(P_VECTOR, stage=OWN), wr=1))
    copy = code.op('P(N) = Q(N)', inner=8, **state_round(asel=1, b=rf(QN_ROW, inner=1), csel=asm2.CSEL_ZERO,
                                                          d=rf(P_ROW, inner=1, stage=OWN), wr=1))
    code.op('P(N) diagonal + D', [(copy, RF_DISTANCE)], inner=8,
            **state_round(mask=0, mmode=1, asel=1, b=rf(U_DIAGONAL), c=rf(QN_ROW, inner=1),
                          d=rf(P_ROW, inner=1, stage=OWN), wr=1))
    return done
