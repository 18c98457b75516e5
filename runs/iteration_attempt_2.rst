.. ===========================================================================
.. iteration_attempt_2.rst
.. Costate formed once after the last iteration
.. ===========================================================================

================================================
Iteration attempt 2: costate after the last one
================================================

1. Change
=========

The corrector forward sweep formed the costate P(k+1) (x+(k+1) - c(k)) +
w'(k) in every stage of every iteration, 103 cycles a stage. The method
never reads it, and the corrected point, w'(k) and P(k+1) that it is formed
from stay in place after ITER, because nothing runs between ITER and HALT.
The costate is now formed by a pass over stages 0 to N-1 after ITER (the
``costate`` loop of ``model/program.py``), followed by one SRAM distance
before HALT.

With the loads of ``full_b``, ``size_5_3_7``, ``iteration_limit`` and
``size_1_4_1`` as they were committed before this change, the reference
model left every word of the six macros at HALT equal to that of the
program before attempt 1.

2. Measured cycles
==================

The cycles below are measured by ``model/schedule.py`` in the second
iteration of random problem 5 at 8, 4, 10.

==========================================  ======  ======
Phase                                       Before  After
==========================================  ======  ======
update, mu                                  1,942   1,942
factor sweep and predictor backward sweep   9,763   9,763
predictor forward sweep and affine step     2,519   2,519
centring                                    86      86
corrector backward sweep                    3,833   3,833
corrector forward sweep and step            4,183   3,153
iteration (ITER_CYCLES)                     22,326  21,296
==========================================  ======  ======

The corrector forward stage went from 412 cycles (84 of them waits) to
309 (49). At full size a solve now spends 1,054 cycles once in the costate
pass and the final SRAM distance.
full_b, two iterations, takes 43,908 solve cycles against 48,054 before
attempt 1. The program has 453 instructions.

3. Limit
========

The iteration issues 17,782 elements and waits 3,514 cycles. The floors of
section 7.5 of the program specification set every phase above its budget
with this program, so a further gain needs fewer elements, not a better
schedule.

4. Self-test and cases
======================

``python3 model/gen_cases.py`` wrote the ROM and the cases with this
program and the new full-size loads. ``python3 model/selftest.py --sweep``
then passed all 28 checks, among them the factor sweep, the two directions
against the dense solve (corrector point, costate and dual step within
1e-5), the three solves against the double-precision reference, the 16
committed cases and the size sweep (107 of 107 runs with no program error
and no error stop).
