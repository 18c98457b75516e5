.. ===========================================================================
.. correction_program_1.rst
.. First part of the correction-solve program
.. ===========================================================================

=====================================================================
Correction-solve program, first part: the factor sweep
=====================================================================

1. What was built
=================

The correction solve of program section 7.8 has an instruction set of its
own (program section 7.9, datapath section 3.9), a cycle-exact
instruction-set simulator (``model/iss2.py``, 49 feature tests in
``model/test_iss2.py``) and a first program: the prologue
(``model/program2_prologue.py``), the terminal stage and the factor sweep
with the update of every bounded element, the Cholesky factor of each H(k)
with the square root and the reciprocal, P(k), the back substitution for
K(k)', kff(k) and H(k)^-1, their stores and mu (``model/program2.py``),
the predictor with centring and the corrector sweeps with the step length
(``model/program2_vectors.py``), and the whole solve with ITSTART, CHECK,
ITER and HALT (``model/program2_solve.py``, 512 instructions). The costate
pass is not written. The FP32 model (``model/formulation_values.py``)
follows the program's operation order: the Cholesky form, negated slacks
in the update, the eight-input sum as one rounding, and each addend in the
PE that holds it.

Each part's test stops the FP32 model where the part begins, loads the
simulator with the words that it reads, runs the part to HALT and compares
every word it writes; ``model/test_program2_solve.py`` loads the image of
six problems, solves to HALT and compares the status, the iteration count
and the final iterate. Every test has a self-test that must see words
wrong, and all run in ``make model-test``.

2. Figures
==========

Each row is ``python3 model/test_program2.py`` at the commit named.

=========================================  =======  ============  =========  ==========
Version                                    Commit   Instructions  Cycles at  Against
                                                                  8, 4, 10   the model
=========================================  =======  ============  =========  ==========
in the order of the operations             7273487  348           10,876     all equal
list scheduler with bookings               2fe9be1  291           8,217      all equal
and riders                                 6ce9184  290           8,217      all equal
loads split by tile to ride, not kept      local    322           8,087      all equal
ten scratch words a round, B's columns     49b2e6f  278           7,487      all equal
first
own words for kff and gains, T by row      4603f15  270           6,967      all equal
pairs
=========================================  =======  ============  =========  ==========

Every version gave all words equal at (8, 4, 10), (5, 3, 7), (3, 2, 3)
and (1, 1, 1). At commit 6ce9184 a factor stage took 803 cycles: its 195
steps issue 579 elements and the longest path through them was 593
cycles. At commit 4603f15 the longest path is 421 cycles and a stage
takes 678, with 119 cycles of waits. The rounds of the update no longer
share words, the pivots start from the columns of B while the columns of
A are formed, the back substitution writes words of its own, and the
products of T go two rows an instruction, so that they fit between the
captures in flight.
The element schedule of attempt 10 takes 391 cycles a stage, with about
366 issue slots, and its stage loops 4,222 cycles for the sweep (record
iteration_attempt_10_loops).

The whole solves gave the figures below, every word equal to the model.
The longest iteration is given at commit 080da96, with the vector phases
emitted in order, and at commit 0fd3d63, with their stage bodies placed by
the list scheduler (which cut the predictor from 4,050 to 2,565 cycles,
the corrector backward sweep from 1,856 to 1,511 and the corrector forward
sweep from 4,503 to 2,858).

==========  =====  ==========  ============  ============  ===================
Problem     TOL    Iterations  Longest,      Longest,      From the reference
                               080da96       0fd3d63
==========  =====  ==========  ============  ============  ===================
8,4,10 /10  1e-7   8           17,433        13,958        1.3e-5
5,3,7 /5    1e-7   8           12,315        9,884         1.4e-7
2,1,3 /2    1e-7   8           5,491         4,452         5.9e-7
3,2,3 /3    1e-7   7           5,491         4,452         1.6e-7
1,1,1 /1    1e-7   7           2,079         1,736         2.0e-6
8,3,10 /9   1e-7   8           17,433        13,958        3.3e-2 (DR-69)
==========  =====  ==========  ============  ============  ===================

At full size and commit 0fd3d63 the iteration splits into the factor
sweep (6,967 cycles), the predictor with centring (2,565), the corrector
backward sweep (1,511) and the corrector forward sweep with the step
length (2,858). A body of the vector phases with two stages in flight was
tried: the predictor took 2,945 cycles, slower, and the corrector forward
sweep met a capture into a broadcast word in use, which the scheduler did
not book; that booking is fixed in commit 0fd3d63, and the trial was not
kept.

Splitting the update's loads into one element a tile let 11 of them ride
on single commands and saved 130 cycles, at 32 instructions more. The
loads come ahead of the update's chain, where few single commands run, so
the change was not kept.

3. Cause and next step
======================

A stage runs alone, so the update cannot use the idle cycles of the
previous stage's pivots and back substitution, and the word map gives a
stage its own bank of 48 words and most of the bank before it, which
leaves no room for a second stage in flight. The update's loads and
stores and the stores of the gains issue 124 elements of their own a
stage. A body with two or three stages in flight,
with register-file words allocated by lifetime, comes next, then the
vector phases, the prologue, the costate pass and the solution stream, and
only then the iteration figure of attempt 11.

4. Not checked
==============

* Only random problems were run. The program's chains run over the full
  size where the model's run over nx or nu, which can change the sign of
  an exact zero (program section 7.9.9). No problem with a zero column was
  run.
* The part runs from a loaded state, not from the load image. The
  prologue that forms the persistent words is not part of it.
* Error stops, resets and a second problem without reset were not run on
  the program.
* No RTL of the instruction set exists, so nothing was compared with
  hardware.
