.. ===========================================================================
.. iteration_attempt_3.rst
.. Shorter pivot pipeline, measured in the model only
.. ===========================================================================

===================================================
Iteration attempt 3: shorter pivot pipeline (model)
===================================================

1. Change
=========

The pivot unit delivers its result P = 16 cycles after it takes its
operand (section 3.7 of the datapath specification), so a pivot result
reaches a broadcast 28 cycles after its command and an SRAM read 31 cycles
after. The elimination of every factor stage waits on it four times. This
attempt measured P = 12, 8 and 4 in a copy of the model, with the
reference model's pivot result, the program's pivot distances and its two
exact pivot alignments lowered to match. For P = 8 and 4, the centring's
reciprocal of mu moved two instructions later so that its exact alignment
still fits. No RTL file and no landed model file changed.

2. Measured cycles
==================

The cycles below are measured by ``model/schedule.py`` on the copy, in the
second iteration of random problem 5 at 8, 4, 10. The run checks every
distance of the schedule, and none failed.

==========================================  ======  ======  ======  ======
Phase                                       P = 16  P = 12  P = 8   P = 4
==========================================  ======  ======  ======  ======
update, mu                                  1,942   1,938   1,934   1,930
factor sweep and predictor backward sweep   9,763   9,603   9,443   9,283
predictor forward sweep and affine step     2,519   2,515   2,511   2,507
centring                                    86      100     96      92
corrector backward sweep                    3,833   3,833   3,833   3,833
corrector forward sweep and step            3,153   3,149   3,145   3,141
iteration (ITER_CYCLES)                     21,296  21,138  20,962  20,786
==========================================  ======  ======  ======  ======

Each cycle taken off P saves about 43 cycles an iteration, 40 of them in the
elimination.

3. Cost
=======

``ipm_recip`` and ``ipm_sqrt`` each retire two result digits in every one
of 13 pipeline steps, and each step register holds about 84 bits (divisor
or radicand, remainder, partial result and exponent). P = 8 needs about
four digits a step, which removes some 500 flip-flops from each unit and
puts two 25- to 27-bit subtractions in series in every step, about twice
the depth of today's step path. The slack of that path was not found,
because no synthesis trial was run.

4. Limit
========

Even P = 0 would save under 700 cycles of the 14,296 by which the
iteration misses 7,000 cycles, so the pivot latency is not what limits the
iteration. The self-test was not run on the copies.
