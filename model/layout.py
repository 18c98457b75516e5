# ============================================================================
# layout.py
# SRAM word map and register-file map of the solver program
# ============================================================================

DYN0, DYN1, CTG0, CTG1, ITR0, ITR1 = range(6)
MEMORY_NAMES = ['dyn0', 'dyn1', 'ctg0', 'ctg1', 'itr0', 'itr1']

# ---------------------------------------------------------------- SRAM regions
# (memory, first word, words, name, written by)

STAGE_ROWS = 48        # four rows of [B(k) A(k)], 12 words each

REGIONS_LIST = [
    (DYN0, 0, 480, 'rows 0-3 of [B(k) A(k)], k = 0..9', 'host'),
    (DYN0, 480, 24, 'bounds [xmin umin xmax umax]', 'host'),
    (DYN1, 0, 480, 'rows 4-7 of [B(k) A(k)], k = 0..9', 'host'),
    (CTG0, 0, 88, 'c(k), k = -1..9', 'host, c(0) by program'),
    (CTG0, 88, 360, 'gain rows [-K(k) -kff(k)], k = 0..9', 'program'),
    (CTG1, 0, 72, 'cost-to-go rows [P(k+1) w(k)]', 'program'),
    (CTG1, 72, 64, 'Q(N)', 'host'),
    (CTG1, 136, 120, 'linear costs [q(k+1) r(k)], k = 0..9', 'host'),
    (CTG1, 256, 240, 'reciprocal products [lower upper], k = 0..9', 'host, program'),
    (ITR0, 0, 132, 'iterate [x(k) u(k)], k = 0..10', 'host, program'),
    (ITR0, 132, 264, 'barrier terms [Dx(k) Du(k) gx(k) gu(k)], k = 0..10', 'host, program'),
    (ITR0, 396, 20, 'pivot reciprocals', 'program'),
    (ITR0, 416, 72, 'Schur products', 'program'),
    (ITR1, 0, 132, 'Newton point [x+(k) u+(k)], k = 0..10', 'host, program'),
    (ITR1, 132, 240, 'duals [lower upper], k = 0..9', 'host, program'),
    (ITR1, 372, 4, 'scalars', 'host, program'),
]

# named bases
AB = 0
ZMIN = 480
ZMAX = 492
C0 = 8                  # c(k) at C0 + 8k
KS = 88                 # gain rows at KS + 36k + 9j
PB = 0                  # [P | w] rows at PB + 9a
QN = 72
QR = 136                # slot k: [q(k+1) r(k)] at QR + 12k
IC = 256                # slot k: lower at IC + 24k, upper at IC + 24k + 12
Z = 0                   # x(k) at 12k, u(k) at 12k + 8
BDG = 132               # x(k) diagonal at BDG + 24k, its gradient 12 words above
ST0 = 88                # start tables of lanes 0 and 1, loaded into the gain rows
ST1 = 188
SCR_R = 396             # reciprocal of pivot i of step j at SCR_R + 4j + i
SSCR = 416
ZP = 0
LAM = 132               # slot k: lower at LAM + 24k, upper at LAM + 24k + 12
SCAL = 372
SC_ALPHA, SC_MU, SC_INVNB, SC_SIGMU = 372, 373, 374, 375


def regions_by_memory():
    table = {memory: [] for memory in range(6)}
    for memory, first, words, name, _ in REGIONS_LIST:
        table[memory].append((first, first + words, name))
    for memory in table:
        spans = sorted(table[memory])
        for (a, b, _), (c, d, _) in zip(spans, spans[1:]):
            assert b <= c, 'overlapping regions in %s' % MEMORY_NAMES[memory]
        assert not spans or spans[-1][1] <= 512
    return table


REGIONS = regions_by_memory()

# ---------------------------------------------------------------- register file
# persistent words
RF_R = 0                # row j of R in input PE j
RF_Q = 4                # row g of Q
RF_ID = 12              # row g of the identity
RF_ONE = 20
RF_ZLX, RF_ZLU, RF_ZHX, RF_ZHU = 21, 22, 23, 24

# factor sweep
RF_AT = 25              # column g of A(k)
RF_E = 25               # row g of Q + D + A'PA, after RF_AT is spent
RF_W9 = 33              # w term of the cost-to-go row
RF_BT = 33              # column j of B(k)
RF_FT = 41              # row g of [A'P A'w]
RF_GT = 50              # row j of [B'P B'w]
RF_AUG = 34             # input row j of [H M h]
RF_T1 = 47
RF_MC = 51              # row j of M
RF_DX, RF_DU, RF_GX, RF_GU = 59, 60, 61, 62
RF_NF = 59
RF_T2 = 59
RF_RV = 63
