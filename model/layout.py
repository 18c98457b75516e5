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
    (DYN0, 0, 480, 'rows 0-3 of [B(k) A(k)], k = 0..9', 'host, A(0) by program'),
    (DYN0, 480, 24, 'bounds [xmin umin xmax umax]', 'host'),
    (DYN1, 0, 480, 'rows 4-7 of [B(k) A(k)], k = 0..9', 'host, A(0) by program'),
    (CTG0, 0, 320, 'P(k+1) rows 0-3, k = 0..9', 'program'),
    (CTG0, 320, 160, 'P(k+1) rows 4-7, columns 4-7, k = 0..9', 'program'),
    (CTG0, 480, 32, 'Q(N) rows 0-3', 'host'),
    (CTG1, 0, 360, 'gain rows [-K(k) -kff(k)], k = 0..9', 'host start tables, program'),
    (CTG1, 360, 120, 'linear costs [q(k+1) r(k)], k = 0..9', 'host'),
    (CTG1, 480, 32, 'Q(N) rows 4-7', 'host'),
    (ITR0, 0, 128, 'iterate [x(k) u(k)], k = 0..10', 'host, program'),
    (ITR0, 128, 120, 'Newton point [u+(k) x+(k+1)], k = 0..9, factor scratch', 'host, program'),
    (ITR0, 248, 80, 'c(k), k = 0..9', 'host, c\'(0) by program'),
    (ITR0, 328, 176, 'H(k)^-1 rows, then [w\'(k-1) costate(k)], k = 0..10', 'program'),
    (ITR1, 0, 240, 'duals [lower upper], k = 0..9', 'host, program'),
    (ITR1, 240, 240, 'reciprocal products, then dual steps, k = 0..9', 'host, program'),
    (ITR1, 480, 1, '1 / (2 N (nx + nu))', 'host'),
]

# named bases
AB = 0
ZMIN = 480
ZMAX = 492
PU = 0                  # P(k+1)(a, b), a < 4, at PU + 32k + 8a + b
PL = 320                # P(k+1)(4 + m, 4 + b) at PL + 16k + 4m + b
QN0 = 480
KS = 0                  # gain row j of stage k at KS + 36k + 9j
ST0 = 0                 # start tables of lanes 0 and 1, loaded into the gain rows
ST1 = 100
QR = 360                # slot k: [q(k+1) r(k)] at QR + 12k
QN1 = 480
Z = 0                   # x(k) at 12k, u(k) at 12k + 8
ZP = 120                # x+(k) at ZP + 12k, u+(k) at ZP + 12k + 8; x+(0) reads x(10)
C0 = 248                # c(k) at C0 + 8k
HI = 328                # stage slot k at HI + 16k
SSCR = 128              # Schur products S(a, b), during the factor sweep
SCR_R = 200             # reciprocal of pivot i of step j at SCR_R + 4j + i
WH = 220                # w(k) of the factor sweep
LAM = 0                 # slot k: lower at LAM + 24k, upper at LAM + 24k + 12
IC = 240                # slot k: lower at IC + 24k, upper at IC + 24k + 12
SC_INVNB = 480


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


def words_used():
    """Highest used word + 1 of every macro, the WORDS_USED of its ipm_sram."""
    return {MEMORY_NAMES[memory]: max(high for _, high, _ in spans)
            for memory, spans in regions_by_memory().items()}


REGIONS = regions_by_memory()

# ---------------------------------------------------------------- register file
# persistent words
RF_R = 0                # row j of R in input PE j
RF_Q = 4                # row g of Q
RF_ID = 12              # row g of the identity
RF_FLOOR = 20           # slack floor factors of lane 0, over the 1.0 of the start tables
RF_ZLX, RF_ZLU, RF_ZHX, RF_ZHU = 21, 22, 23, 24
