.. ===========================================================================
.. iteration_attempt_11.rst
.. Correction-solve program with stages in flight
.. ===========================================================================

=====================================================================
Iteration attempt 11: the correction-solve program, stages in flight
=====================================================================

1. Program
==========

Attempt 11 is the program of attempt 10 (program section 7.8) in the
instruction set of program section 7.9, run in the instruction-set
simulator, with every loop holding two stages in flight. It is commit
a917b98, which puts together the parts below.

* The prologue and the terminal stage as in run record correction
  program 1.
* The factor sweep as one modulo-scheduled body with two stages in
  flight, II 571 cycles, and its register-file words allocated by
  lifetime over two banks of 48 (run record factor_sweep_in_flight).
* The predictor, the corrector backward sweep and the corrector forward
  sweep as modulo-scheduled bodies with two stages in flight, II 170, 88
  and 189 cycles (run record vector_phases_in_flight).
* The costate pass after the last iteration, with two stages in flight
  (run record costate_pass). It runs once a solve, so it is not part of
  the iteration figure.

The load and store streams of program section 7.9.10 are in the
instruction set and the simulator at this commit, but the program does
not use them yet. ``python3 model/test_program2_solve.py`` solves seven
problems from the load image to HALT, and every solve is equal to the FP32
model in status, iteration count, final iterate and costate. The program
has 773 instructions.

2. Figures
==========

``python3 model/iteration_causes.py``, with the program of commit a917b98, runs the (8, 4,
10) problem of seed 10 at TOL 1e-7 and splits its longest iteration by
phase. A cycle is counted once, in the first of the columns below that
applies.

==============  ============================================================
Column          Cycles counted
==============  ============================================================
centring        the affine step length, mu_aff and sigma mu, outside loops
outside         other code outside loops: ITSTART, the terminal stage, mu,
                CHECK, the step length, ITER, and their waits
fill            loop bodies with i outside 0 to N - 1, the fill and drain of
                a loop with two stages in flight
command         elements that issue a PE command
alone           elements with loads, passes, stores or a pivot operation
                and no command
body wait       elements that issue nothing inside a loop body
stage wait      waits that a loop body adds at its end for the next stage
==============  ============================================================

The columns "sched" and "loops" give attempt 10's element schedule and
its stage loops with the square root in the pivot chain (run records
iteration attempt 10 and iteration attempt 10 as stage loops).

.. code-block:: text

   solve 8,4,10 seed 10 TOL 1e-07: converged, 1.3e-05 from the reference, 8 iterations, longest iteration 11665 cycles, 773 instructions

   phase                 cycles   sched   loops   added    command      alone  body wait stage wait       fill   centring    outside
   factor sweep            6583    3971    4264    2612       3599       1796        395          0        579          0        214
   predictor               1949     784     827    1165        711        942         47          0        170         77          2
   corrector backward       992     574     574     418        234        553         93          0         88          0         24
   corrector forward       2141    1040    1203    1101        801       1036         53          0        189          0         62
   iteration 0            11665    6369    6868    5296       5345       4327        588          0       1026         77        302

   elements alone, by kind: load 2019, pass 2200, store or other 108

The longest iteration takes 11,665 cycles, against 13,958 for the first
program (commit 0fd3d63) and 7,000 for the requirement. It is 5,296
cycles over attempt 10's element schedule, against the 631 that the cycle
budget of program section 7.9.6 allows.

3. Added cycles by cause
========================

The causes of program section 7.9.6 take the added cycles as below. The
element schedule holds 6,369 cycles with its chain waits, and its
commands alone would take about as many cycles as the program's 5,345
command elements. The added cycles therefore come from the other
columns.

==========================================  =======  ======  ==================================
Cause                                       Budget   Cycles  Column
==========================================  =======  ======  ==================================
packing: loads, passes and stores that          150   4,327  alone
issue as elements of their own
one timetable a stage: fill and drain           200   1,026  fill
pivot, round trips and port conflicts       80 + 41     588  body wait, not split by cause
phase changes and code outside the loops         80     302  outside
centring                                         60      77  centring
iteration check and ITER                         20          in outside
==========================================  =======  ======  ==================================

Packing is the cause. A load rides only on an instruction of its own
counts, and a pass with its routing rides only where no command sends a
sum in its lane, so 4,327 elements a iteration issue alone where the
element schedule gives them no cycle. Of them 2,019 are loads, 2,200
are passes with their stores or pivot operations, and 108 are stores or
scalar writes. The fill and drain of four
loops with two stages in flight take one body each, 1,026 cycles, because
their bodies (II 571, 170, 88 and 189) are long. The body waits are not
split into pivot, round trip and port conflict by the tool, which reads
only the simulator's trace.

4. Next round
=============

Attempt 11 is over 7,000, so one further round cuts the added cycles by
cause (attempt 12). Its target is packing: loads and stores move into the
streams of program section 7.9.10, so that they ride on any element, and
the shorter bodies that follow shrink the fill and drain with them.

5. Not checked
==============

* Only the figure at (8, 4, 10) is split by cause. The other solves of
  the test give 8,587 cycles at (5, 3, 7) and 4,483 at (2, 1, 3).
* The split of the body waits by cause is not made.
* No RTL of the instruction set exists, so the figure is the simulator's,
  not the bench's.
