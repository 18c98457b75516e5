.. ===========================================================================
.. program.rst
.. Solver program, stage schedules and iteration cycle table
.. ===========================================================================

=========================================
7. Program
=========================================

7.1 Structure
=============

The solver program implements the method of section 2 in 255 of the 256
instructions of ``ipm_seq_rom`` and uses five program constants. It is
written by the program generator in ``model/`` and checked cycle by cycle by
the reference model, which also writes the ROM and the test cases. The
program runs as follows:

1. Prologue: load the persistent register-file words, form c'(0) and clear
   A(0).
2. ITSTART, then the update and barrier pass over slots 0 to N-1. It applies
   the step of the previous iteration (none in the first, where alpha is
   zero), writes the barrier terms D and g of the new iterate, and computes
   mu into S0.
3. The factor sweep: the terminal stage, then stages N-1 down to 0.
4. The forward sweep over stages 0 to N-1, with the ratio test of each
   stage, then alpha.
5. CHECK S0 < TOL and ITER, which returns to step 2 until the solve has
   converged or the iteration limit is reached, then HALT.

The iterate left in the iterate macro at HALT is the one whose mu was
checked, so the direction computed by the last iteration is not applied.
ITERATIONS counts the factorizations.

The program constants are listed below.

=====  ==============  ================================================
Index  Value           Use
=====  ==============  ================================================
0      0.1             sigma, centring factor
1      0.9             1 - sigma
2      -1.0            t - 1 in the ratio and the dual step
3      -2^-40          negated slack floor
4      -0.95           -eta, floor of the ratio minimum
=====  ==============  ================================================

7.2 Register-file use
=====================

Words 0 to 24 of every PE are loaded by the prologue from the two start
tables of section 5 and kept for the whole solve. Words 25 to 63 are reused
by each phase. The persistent words are listed below.

=========  ================================================================
Words      Contents
=========  ================================================================
0..3       row j of R in input PE j, zero in lane 1
4..11      row g of Q
12..19     row g of the 8 x 8 identity
20         1.0
21..24     xmin(g), umin(j), xmax(g), umax(j)
=========  ================================================================

7.3 Scheduling rules
====================

The sequencer has no interlock, so the generator places every instruction
after the latencies below, counted in expansion cycles between the elements
that produce and use a value.

==================================================  =======================
Dependency                                          Distance
==================================================  =======================
register file, command to command                   6 or more
reduction result as broadcast (codes 1, 2)          exactly 12
pivot result as broadcast (code 5)                  exactly 28
reduction result to scalar register, to broadcast   13 or more
SRAM write from a reduction, to a read              15 or more
SRAM write from the pivot unit, to a read           31 or more
==================================================  =======================

An instruction whose count is nx or nu is taken at its shortest length
when a later wait is computed, so a smaller problem never shortens a
distance below its limit. An exact distance is used only across
instructions of fixed length. The elements of one instruction that update
one register-file word are at least 6 apart, which is why the matrix
products run over fixed counts on the zero-padded rows of section 5. The
pivot operations, the barrier reciprocals and the ratio test are bounded by
nx and nu, so no unused row or column reaches them.

Every run of the reference model checks the schedule: a register-file read
of a word whose write is in flight, two accesses to one macro port in one
cycle, an SRAM read of a word whose write is in flight, an access outside
section 5 and, on a machine started clean, any use of a word that was never
written are reported as program errors. A sweep of the program over every nx and nu
with N = 1, 2 and 3 (and N = 10 for a third of the pairs), two iterations
each, gave no program error and no error stop.

7.4 Stage schedules
===================

The tables below give the schedule of one stage of each sweep at full size
(nx = 8, nu = 4, N = 10), as measured by the reference model in the second
iteration of the first full-size problem of the self-test. Each line is one
instruction, a VEC issuing one element per cycle, and "wait" lines are WAIT
instructions. The tables are printed by ``model/schedule.py``.

The factor sweep stage takes 922 cycles, of which the Gauss-Jordan
elimination takes 256 and waits on the pivot unit for 126.

======  ======  ===========================================
Cycle   Length  Instruction
======  ======  ===========================================
     0      16  A(k) columns, rows 0-3
    16      16  A(k) columns, rows 4-7
    32      16  B(k) columns, rows 0-3
    48      16  B(k) columns, rows 4-7
    64       8  D(k) and g(k), state
    72       8  D(k) and g(k), input
    80       4  pivot reciprocals, clear
    84       9  A'[P w], row 0
    93      63  A'[P w], rows 1-7
   156       9  B'[P w], row 0
   165      63  B'[P w], rows 1-7
   228       8  E, row 0
   236      24  E, rows 1-3
   260      32  E, rows 4-7
   292       8  E diagonal += D
   300       1  W9 = g + A'w
   301       4  H, row 0
   305       8  M, row 0
   313      36  [H M], rows 1-3
   349      48  [H M], rows 4-7
   397       1  h = g + B'w
   398       4  wait
   402       4  H diagonal += D
   406       8  copy of M
   414       4  pivot 0, reciprocals
   418      30  wait
   448       1  pivot 0, factors
   449      12  pivot 0, row
   461      12  pivot 0, eliminate
   473       5  wait
   478       4  pivot 1, reciprocals
   482      31  wait
   513       1  pivot 1, factors
   514      11  pivot 1, row
   525       1  align
   526      11  pivot 1, eliminate
   537       5  wait
   542       4  pivot 2, reciprocals
   546      32  wait
   578       1  pivot 2, factors
   579      10  pivot 2, row
   589       2  align
   591      10  pivot 2, eliminate
   601       5  wait
   606       4  pivot 3, reciprocals
   610      33  wait
   643       1  pivot 3, factors
   644       9  pivot 3, row
   653       3  align
   656       9  pivot 3, eliminate
   665       5  wait
   670       4  pivot square roots
   674       4  pivot reciprocals to rows
   678       5  wait
   683       9  H^-1 [M h]
   692       5  wait
   697      36  store [-K -kff]
   733       4  W c, columns 0-3
   737       4  K c, columns 0-3
   741       4  W c, columns 4-7
   745       4  K c, columns 4-7
   749       5  wait
   754       2  W c, sum 4 to 2
   756       2  K c, sum 4 to 2
   758       5  wait
   763       1  W c, sum 2 to 1
   764       1  K c, sum 2 to 1
   765       5  wait
   770       1  w = W c + W9
   771       1  scaled h += K c
   772       5  wait
   777      72  M' H^-1 [M h]
   849      36  [P w] rows 0-3
   885      36  [P w] rows 4-7
   921       1  KLOOP
======  ======  ===========================================

The forward sweep stage takes 274 cycles, including the ratio test of the
slot that it has just produced.

======  ======  ===========================================
Cycle   Length  Instruction
======  ======  ===========================================
     0      36  gain rows
    36      48  [B A] rows
    84       4  c(k)
    88       1  gain times x+, column 0
    89       7  gain times x+
    96       5  wait
   101       4  partials, half
   105       5  wait
   110       2  partials, quarter
   112       5  wait
   117       1  partials, sum
   118       5  wait
   123       1  u+ in PE
   124       4  store u+
   128       1  A x+, column 0
   129       7  A x+
   136       4  B u+
   140       5  wait
   145       4  partials, half
   149       5  wait
   154       2  partials, quarter
   156       5  wait
   161       1  partials, sum
   162       5  wait
   167       4  store x+, rows 0-3
   171       4  store x+, rows 4-7
   175       8  reciprocal products, state
   183       8  reciprocal products, input
   191       4  z, state
   195       4  z, input
   199       8  duals, state
   207       8  duals, input
   215       5  wait
   220       4  n = 1/s
   224       4  ds
   228       5  wait
   233       4  -t
   237       4  t - 1
   241       5  wait
   246       4  -t of the duals
   250       5  wait
   255       4  slot minimum, 4
   259       5  wait
   264       2  slot minimum, 2
   266       5  wait
   271       1  running minimum, state
   272       1  running minimum, input
   273       1  KLOOP
======  ======  ===========================================

The update and barrier pass takes 374 cycles a slot, of which 30 wait for
the reciprocals of the new slack products.

======  ======  ===========================================
Cycle   Length  Instruction
======  ======  ===========================================
     0       4  z+, state
     4       4  z+, input
     8       8  duals, state
    16       8  duals, input
    24       8  reciprocal products, state
    32       8  reciprocal products, input
    40       4  z, state
    44       4  z, input
    48       5  wait
    53       4  n = 1/s
    57       4  ds
    61       5  wait
    66       4  t - 1
    70       2  z step
    72       3  wait
    75       4  lambda (t - 1)
    79       4  new slacks
    83       4  store z, state, rows 0-3
    87       4  store z, state, rows 4-7
    91       4  store z, input
    95       4  dual step
    99       5  wait
   104       4  new duals
   108       5  wait
   113       4  mu sums
   117       8  store duals, rows 0-3
   125       8  store duals, rows 4-7
   133       8  store duals, input
   141      14  wait
   155       8  -slack
   163       4  -slack
   167       5  wait
   172       8  slack floor
   180       4  slack floor
   184       5  wait
   189       8  reciprocal
   197       4  reciprocal
   201       8  -slack
   209       4  -slack
   213       5  wait
   218       8  slack floor
   226       4  slack floor
   230       5  wait
   235       8  reciprocal
   243       4  reciprocal
   247      30  wait
   277       8  new reciprocal products, state
   285       8  new reciprocal products, input
   293       4  q r, state
   297       4  q r, input
   301       5  wait
   306       4  n = 1/s
   310       5  wait
   315       4  lambda n
   319       2  n lower minus upper
   321       5  wait
   326       2  D
   328       2  centring
   330       5  wait
   335       2  - D z
   337       5  wait
   342       2  g
   344       5  wait
   349       8  store D and g, rows 0-3
   357       8  store D and g, rows 4-7
   365       8  store D and g, input
   373       1  KLOOP
======  ======  ===========================================

7.5 Iteration cycle table
=========================

The cycle counts of a full-size iteration are listed below, measured by the
reference model from ITSTART to ITER on the problem of section 7.4. The
plan's budgets are given for comparison. The planned corrector sweeps have
no counterpart, because the program solves once per iteration.

=======================================  =========  ========
Phase                                    Measured   Planned
=======================================  =========  ========
update, barrier terms and mu             3,800      500
factor sweep (terminal + 10 x 922)       9,486      3,800
forward sweep, ratio test and alpha      2,809      800
corrector sweeps and step                none       1,500
iteration (ITER_CYCLES)                  16,097     6,600
=======================================  =========  ========

The requirement of at most 7,000 cycles a full-size iteration is not met.
The largest items are the two products against the cost-to-go rows
(144 cycles a stage), the Schur products and the cost-to-go rows written
through the reduction network (144), the loads of A(k) and B(k) into the
register files (64), and the waits on the pivot unit in the elimination
(126). The first full-size case converged in 9 iterations at the reset TOL
(145,122 solve cycles).

7.6 Test cases
==============

The case generator writes the ROM and the cases of ``tests/cases`` from the
same program, and ``index.txt`` lists the cases in the order in which they
must run. A case marked "none" runs after the previous case without a
reset, and the generator asserts that its expected output equals the same
problem run from a clean state. Each case NAME has the files below.

=============  ==========================================================
File           Contents
=============  ==========================================================
NAME.cfg.hex   8 words: SIZE, TOL, load beats, solution beats with the
               status beat, expected STATUS, SOLVE_CYCLES, ITER_CYCLES,
               bit 0 set when the solution values are compared
NAME.ld.hex    load beats, 16 hex digits each
NAME.sol.hex   expected solution beats, 16 hex digits each
=============  ==========================================================

SOLVE_CYCLES counts from the cycle in which address 0 executes to the HALT
cycle, both included. After an error stop it counts to the cycle in which
the error reaches the sequencer (T + 8 for a tile, T + 11 for the
reduction, T + 27 for the pivot unit), in which no element is expanded. The
cases are listed below.

================  ===========  =====  ========  ============  ===========
Case              Size         Limit  STATUS    SOLVE_CYCLES  ITER_CYCLES
================  ===========  =====  ========  ============  ===========
full_a            8, 4, 10     30     0000090a  145,122       16,097
full_b            8, 4, 10     3      00000302  48,540        16,097
full_c            8, 4, 10     3      00000302  48,540        16,097
size_1_1_1        1, 1, 1      30     0000080a  15,385        1,892
size_1_4_1        1, 4, 1      30     0000070a  13,724        1,925
size_8_1_10       8, 1, 10     4      00000402  63,317        15,767
size_5_3_7        5, 3, 7      4      00000402  44,985        11,184
pair_full         8, 4, 10     3      00000302  48,540        16,097
pair_small        5, 3, 4      30     0000080a  52,737        6,561
error_pivot       4, 2, 3      30     00000036  3,194         0
error_tile        3, 2, 2      30     00000016  1,256         0
after_error       2, 1, 2      30     0000080a  27,441        3,399
iteration_limit   3, 2, 3      2      00000202  10,151        4,951
================  ===========  =====  ========  ============  ===========

full_a to full_c are distinct problems and run back to back. error_pivot
has R = -5 I, so the input block is not positive definite and the solve
stops with code 3. error_tile has an infinity in A(1) and stops with code 1.
In both, only the status beat is compared. after_error runs without a reset
after error_tile, so it starts from the state that an error stop leaves. The
cases total about 523,000 solve cycles.
