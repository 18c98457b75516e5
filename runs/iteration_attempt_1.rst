.. ===========================================================================
.. iteration_attempt_1.rst
.. List scheduler in the program generator
.. ===========================================================================

======================================
Iteration attempt 1: list scheduler
======================================

1. Change
=========

The program generator issued the groups of each loop in sequence and
waited out every register-file, SRAM and reduction distance in WAIT
instructions. It now describes each loop as chains of dependent steps and
issues them with a list scheduler (``schedule`` in ``model/program.py``).
A step comes after the previous step of its own chain and after the named
steps of other chains whose words it reuses, and at each point the step
that can start first is issued. The chains are:

* update pass: the z step, the dual step and the mu sums, then four chains
  of -s, its floor and the reciprocal, one for each side and part;
* factor tail: the barrier terms, K c in the words of n, the W c products
  and sums, the Schur products a row at a time and the B(k) loads;
* factor head: A'w and B'w in place of the A and B columns once A'P and B'P
  are formed, in the waits of B'P and E;
* corrector backward sweep: tail and head in one schedule, with the head's
  loads placed as the barrier terms free their words;
* forward sweeps: the loads and the affine terms of the ratio test in the
  waits of the x+ chain.

The ratio terms of the forward sweeps use new words (``R_*`` and ``C_*``) so
that they can start before x+ is formed. No operation and no operation
order changed. Every case of ``tests/cases`` was run on the reference model
with the new program, and each gave the committed solution stream and
STATUS, with fewer cycles.

2. Measured cycles
==================

The cycles below are measured by ``model/schedule.py`` in the second
iteration of random problem 5 at 8, 4, 10.

==========================================  ======  ======
Phase                                       Before  After
==========================================  ======  ======
update, mu                                  2,072   1,942
factor sweep and predictor backward sweep   10,293  9,763
predictor forward sweep and affine step     2,839   2,519
centring                                    86      86
corrector backward sweep                    4,013   3,833
corrector forward sweep, costate and step   4,593   4,183
iteration (ITER_CYCLES)                     23,896  22,326
==========================================  ======  ======

The loops changed as listed below (cycles, then waits).

=======================================  ==========  ==========
Loop                                     Before      After
=======================================  ==========  ==========
update pass, one slot                    198, 25     185, 12
factor sweep, one stage                  1,022, 204  969, 151
predictor forward sweep, one stage       278, 70     246, 38
corrector backward sweep, one stage      401, 87     383, 69
corrector forward sweep, one stage       453, 125    412, 84
=======================================  ==========  ==========

The program shrank from 469 to 456 instructions.

3. Limit
========

The scheduler can only fill waits, and the iteration issues 18,462
elements, so no schedule of this program goes below that. The register
file limits what can be filled: in the factor head no 16 words are free
during the elimination, so E cannot move into its 119 cycles of waits a
stage, and the ratio tail of each forward stage holds the words that the
next stage's loads need.

A first version formed A'w, B'w, A'w', B'w' and K c as chains of FMAs over
the rows. It reached 22,226 cycles but changed the operation order of
section 2.6 of the algorithm specification, and full_a then took 12
iterations instead of 10, so the sums went back to their specified trees.

4. Self-test
============

The self-test was not run on this program alone. It ran on the program of
iteration attempt 2, which adds one change to this one, with the result
given there.
