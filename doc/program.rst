.. ===========================================================================
.. program.rst
.. Solver program, stage schedules and iteration cycle table
.. ===========================================================================

=========================================
7. Program
=========================================

7.1 Structure
=============

The solver program implements the method of section 2 in 469 of the 512
instructions of ``ipm_seq_rom`` and uses three program constants. It is
written by the program generator in ``model/`` and checked cycle by cycle by
the reference model, which also writes the ROM and the test cases. The
program runs as follows:

1. Prologue: load the persistent register-file words, form c'(0), clear
   A(0) and set the step length S1 to zero.
2. ITSTART, then the update pass over slots 0 to N-1. It applies the step
   of the previous iteration (none in the first, where the step length is
   zero), writes the reciprocal products of the new iterate, and computes
   mu into S0.
3. The factor sweep: KSET to N-1, the terminal stage, then a loop of a
   tail and a head per stage, with the KLOOP between them (section 7.4).
4. The predictor forward sweep over stages 0 to N-1, then the affine step
   length.
5. Centring: mu_aff and sigma mu into S2.
6. The corrector backward sweep, with the same loop structure as the factor
   sweep.
7. The corrector forward sweep with the costate and the dual steps, then
   the step length into S1.
8. CHECK S0 < TOL and ITER, which returns to step 2 until the solve has
   converged or the iteration limit is reached, then HALT.

The iterate left in the iterate macro at HALT is the one whose mu was
checked, so the direction computed by the last iteration is not applied.
ITERATIONS counts the factorizations.

The program constants are listed below.

=====  ==============  ================================================
Index  Value           Use
=====  ==============  ================================================
0      -2^-40          negated slack floor
1      -1.0            t - 1, and the floor of the affine ratio minimum
2      -0.95           -eta, floor of the corrector ratio minimum
=====  ==============  ================================================

The scalar registers of ``ipm_step`` hold the values below between phases.
Each is written from a reduction result. A command with one enabled tile
passes its value through the sum unchanged, and the prologue clears S1 with
a command that enables no lane, whose sum is -0.0.

========  ===========================================================
Register  Contents
========  ===========================================================
S0        mu of the iterate, from the update pass
S1        step length of the last corrected direction, zero at start
S2        sigma mu of the direction being solved
========  ===========================================================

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

The register file limits the schedule more than the instruction set does.
In the factor head, the A and B columns, F', G', the augmented rows
[H M h I] and the copy of M need 57 words against the 39 free words, so
they overlay one another in order, and E cannot be formed in the pivot
waits of the elimination.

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

A row of the elimination passes through the reduction network and comes
back exactly 12 cycles later, so a row of more than 12 columns is sent in
two parts. Where two chains of dependent steps use separate words, the
generator issues their steps in turn, and each step waits only on the step
before it in its own chain. The corrected barrier terms and the product
P(k+1) c(k) of the corrector backward sweep run this way.

Every run of the reference model checks the schedule: a register-file read
of a word whose write is in flight, two accesses to one macro port in one
cycle, an SRAM read of a word whose write is in flight, an access outside
section 5 and, on a machine started clean, any use of a word that was never
written are reported as program errors. A sweep of the program over every
nx and nu with N = 1, 2 and 3 (and N = 10 for a third of the pairs), two
iterations each, 107 runs in all (``model/selftest.py --sweep``), gave no
program error and no error stop.

7.4 Stage schedules
===================

The factor sweep runs KSET to N-1, the terminal stage and then a loop of
tail and head. The KLOOP at the end of the head lowers k, so the tail that
follows finishes stage k+1. It forms the barrier terms of slot k, P(k+1)
and w(k), and the head of stage k takes the input barrier terms of u(k)
from the register file. The corrector backward sweep uses the same order.

The table below gives one pass of the factor sweep loop at full size
(nx = 8, nu = 4, N = 10), as measured by the reference model in the second
iteration of the first full-size problem of the self-test (random problem
5). Waits are counted in the group that they follow.

======  ======  ===========================================
Cycle   Length  Group
======  ======  ===========================================
     0      85  barrier terms of slot k
    85      53  E + D, W9 and w(k)
   138      56  Schur products
   194      32  B(k) columns, in the SRAM wait
   226      56  P(k+1) and w(k) stores
   282      41  A(k) columns
   323      50  A'w and B'w
   373     128  A'P and B'P
   501      64  E
   565     113  [H M h I]
   678     260  Gauss-Jordan elimination
   938      31  square roots and scaled rows
   969      53  stores of the gains and H(k)^-1, KLOOP
======  ======  ===========================================

The elimination waits 81 cycles on the pivot unit and 38 cycles on the
alignment of the second parts of its rows. The reciprocal of the next pivot
is sent after the first part of a row, so the second part runs in the wait
for that pivot. The loop lengths of all phases
are listed below, with the cycles spent in WAIT instructions. ``model/
schedule.py --instructions`` lists every instruction of each loop.

=======================================  ======  =====
Loop                                     Cycles  Waits
=======================================  ======  =====
update pass, one slot                    198     25
factor sweep, one stage                  1,022   204
predictor forward sweep, one stage       278     70
corrector backward sweep, one stage      401     87
corrector forward sweep, one stage       453     125
=======================================  ======  =====

7.5 Iteration cycle table
=========================

The cycle counts of a full-size iteration are listed below, measured by the
reference model from ITSTART to ITER on the problem of section 7.4 with
``model/schedule.py``. The plan's budgets are given for comparison.

=========================================  =========  ========
Phase                                      Measured   Planned
=========================================  =========  ========
update, reciprocal products and mu         2,072      500
factor sweep with the predictor backward   10,293     3,800
sweep (terminal + 10 stages)
predictor forward sweep and step           2,839      800
centring, corrector sweeps and step        8,692      1,500
iteration (ITER_CYCLES)                    23,896     6,600
=========================================  =========  ========

The requirement of at most 7,000 cycles a full-size iteration is not met.
The first program of this solver took 16,097 cycles, with one solve an
iteration and no stored P(k). Most of the factor stage is spent on elements
that each carry one word: the products against P(k+1) (128 cycles), E and
[H M h I] (177), the elimination (260, of which 119 are waits), the Schur
products, the stores of P(k+1) and the stored gains, all through the
reduction network (165), and the column loads (64). The corrector sweeps
add 8,692 cycles, mostly loads of stored rows and register-file latency.
The steps taken so far to shorten the iteration are listed below.

* The symmetric store of P(k+1) forms 56 Schur products and writes 56 words
  a stage, against 72 for full rows.
* The update pass writes its reciprocals without waiting for them, and
  its loads that share the write port come last.
* The B(k) columns of the next head are loaded in the SRAM wait after the
  Schur products.
* The corrector backward sweep forms P(k+1) c(k) in place and in turn with
  the corrected barrier terms.
* The elimination sends the next pivot's reciprocal after the first part of
  each row, and needs no wait after the pivot factors.

A full-size solve of the first test case converged in 10 iterations at the
reset TOL (239,222 solve cycles).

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
reduction, T + 27 for the pivot unit), in which no element is expanded. A
full-size problem is 2,177 load beats and the smallest is 1,537. The cases
are listed below.

================  ===========  =====  ========  ============  ===========
Case              Size         Limit  STATUS    SOLVE_CYCLES  ITER_CYCLES
================  ===========  =====  ========  ============  ===========
full_a            8, 4, 10     30     00000a0a  239,222       23,896
full_b            8, 4, 10     2      00000202  48,054        23,896
full_c            8, 4, 10     2      00000202  48,054        23,896
size_1_1_1        1, 1, 1      30     0000060a  16,180        2,653
size_1_4_1        1, 4, 1      30     0000060a  16,378        2,686
size_8_1_10       8, 1, 10     2      00000202  47,394        23,566
size_5_3_7        5, 3, 7      2      00000202  33,536        16,637
pair_full         8, 4, 10     2      00000202  48,054        23,896
pair_small        5, 3, 4      30     0000060a  58,270        9,668
error_pivot       4, 2, 3      30     00000036  2,873         0
error_tile        3, 2, 2      30     00000016  1,025         0
after_error       2, 1, 2      30     0000060a  29,914        4,942
iteration_limit   3, 2, 3      2      00000202  14,814        7,276
================  ===========  =====  ========  ============  ===========

full_a to full_c are distinct problems and run back to back. error_pivot
has R = -5 I, so the input block is not positive definite and the solve
stops with code 3. error_tile has an infinity in A(1) and stops with code 1.
In both, only the status beat is compared. after_error runs without a reset
after error_tile, so it starts from the state that an error stop leaves. The
cases total 603,768 solve cycles. The solution stream carries x and u only,
so the cases do not compare the costate. The self-test compares it with
the dense reference (section 2.7 of the algorithm specification).
