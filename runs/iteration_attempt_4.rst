.. ===========================================================================
.. iteration_attempt_4.rst
.. 128-word register files, measured in the model only
.. ===========================================================================

====================================================
Iteration attempt 4: 128-word register files (model)
====================================================

1. Change
=========

The factor head overlays the A and B columns, F', G', [H M h I] and the
copy of M in the 39 free words of each register file, so E has to be formed
before the elimination and cannot use its waits (section 7.2 of the
program specification). This attempt measured a register file of 128 words
in a copy of the model: register-file addresses of 7 bits (the instruction
grows from 205 to 209 bits), F' moved to words 72 to 79, and E formed a row
at a time by the list scheduler in the waits of the elimination. No RTL
file and no landed model file changed.

2. Measured cycles
==================

The cycles below are measured by ``model/schedule.py`` on the copy, in the
second iteration of random problem 5 at 8, 4, 10.

==========================================  ======  ======
Phase                                       64      128
==========================================  ======  ======
update, mu                                  1,942   1,942
factor sweep and predictor backward sweep   9,763   9,303
predictor forward sweep and affine step     2,519   2,519
centring                                    86      86
corrector backward sweep                    3,833   3,833
corrector forward sweep and step            3,153   3,153
iteration (ITER_CYCLES)                     21,296  20,836
==========================================  ======  ======

The factor stage went from 969 cycles (151 of them waits) to 923 (105).
E fills 64 of the elimination's waits, and the B'w sums, which E used to
hide, now wait 15 cycles. On the copy, every committed case gave its
committed solution stream and STATUS, and the size sweep ran 107 of 107
runs with no program error and no error stop.

3. Cost
=======

Each PE's register file holds its words in flip-flops behind one clock
gate a word, with three read ports. 128 words add 2,048 flip-flops and 64
clock gates to each PE, 4,096 flip-flops to each tile, and put one more
2:1 level into each of the three 32-bit read trees. The tile of run
tile-route-3 has 25,247 cells, of which 4,096 are the register files'
flip-flops today, so the cell count would rise by about a fifth and the
area by more, flip-flops being the largest cells. The slack of the longer
read tree was not found, because no synthesis trial was run.

4. Limit
========

The other loops gain little from more words without more restructuring:
the forward sweeps could load the next stage during the ratio terms and the
corrector backward sweep its head during the barrier terms, worth at most
their waits (38, 49 and 69 cycles a stage). The iteration would stay above
17,000 cycles, far from 7,000, so register-file depth alone is not the
change that the requirement needs.
