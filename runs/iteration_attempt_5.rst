.. ===========================================================================
.. iteration_attempt_5.rst
.. Finer schedule of the factor head, corrector and forward sweeps
.. ===========================================================================

==================================================
Iteration attempt 5: finer schedule
==================================================

1. Change
=========

Three changes of the program of attempt 2 fill more waits. No operation
and no operation order changed.

* Factor head: the final pivots' reciprocals are loaded in the alignment of
  the last row of the elimination, and the gain stores start as soon as
  the first scaled column is written rather than after the last.
* Corrector backward sweep: B'w' leads to h' and the gains, so its partial
  products take w' from the reduction results of the w' store, exactly 12
  cycles later, instead of reading it back from the SRAM. A'w' still reads
  it back. h', (H^-1 M)'h' and kff' join the list scheduler, (H^-1 M)'h'
  before kff', and the gain rows load in four parts of two columns, which
  fill the waits of the B'w' sums.
* Forward sweeps: the running minimum of the ratio terms is a chain of its
  own, beside the dual step and the ds dlambda sums.

Every committed case gave the solution stream and STATUS of attempt 2 on
the reference model.

2. Measured cycles
==================

The cycles below are measured by ``model/schedule.py`` in the second
iteration of random problem 5 at 8, 4, 10.

==========================================  ======  ======
Phase                                       Before  After
==========================================  ======  ======
update, mu                                  1,942   1,942
factor sweep and predictor backward sweep   9,763   9,613
predictor forward sweep and affine step     2,519   2,429
centring                                    86      86
corrector backward sweep                    3,833   3,583
corrector forward sweep and step            3,153   3,113
iteration (ITER_CYCLES)                     21,296  20,766
==========================================  ======  ======

The loops changed as listed below (cycles, then waits).

=======================================  ==========  ==========
Loop                                     Before      After
=======================================  ==========  ==========
factor sweep, one stage                  969, 151    954, 136
predictor forward sweep, one stage       246, 38     237, 29
corrector backward sweep, one stage      383, 69     358, 44
corrector forward sweep, one stage       309, 49     305, 45
=======================================  ==========  ==========

The program has 451 instructions.

3. Limit
========

The iteration issues 17,782 elements and waits 2,984 cycles, 1,150 of them
in the elimination, whose pivot chain has no free register-file words to
fill it (attempt 4). The rest are single waits between dependent steps of
short chains.

4. Self-test, cases and bench
=============================

``python3 model/gen_cases.py`` wrote the ROM and the cases with this
program. ``python3 model/selftest.py --sweep`` passed all 28 checks, with
107 of 107 sweep runs free of program errors and error stops. The RTL bench
ran with the new ROM and cases, once on the simulator and once built by
Verilator with the make rule of the targets run, and both gave ``FIGURE
iter_cycles 20766`` in the workload run, with every case's STATUS,
SOLVE_CYCLES and ITER_CYCLES as the reference model wrote them. The targets run failed, as the
pending list expects, on the 478 repeated words of each full-size load and
on the 20,766-cycle iteration. Every other run passed: sizes, stale,
errors, apb, irq, reset_clk (two seeds), reset_apb (two seeds) and
backpressure.
