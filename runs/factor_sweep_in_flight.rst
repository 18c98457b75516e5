.. ===========================================================================
.. factor_sweep_in_flight.rst
.. Factor sweep of the correction solve, two stages in flight
.. ===========================================================================

=====================================================================
Factor sweep with two stages in flight
=====================================================================

1. What was built
=================

The factor sweep of the correction-solve program (program section 7.9.8)
now runs as one loop body with two stages in flight. KSET opens the loop
down from N - 1 with S = 2, two banks and a bank stride of 48 words, so
the loop takes N + 1 values of i. In a body, group offset 0 works on
stage i and offset 1 on stage i + 1, and the range codes switch off the
stage N at the first value and the stage -1 at the last. Stage 0 keeps
its state parts switched off by range code 2, as before.

The steps of a stage are those of the program of run record correction
program 1, built by the same code (``factor_steps`` in
``model/program2.py``), and placed by a modulo scheduler of their own
(``StageLoop``). A step at time t in [0, 2 II) issues in body slot t mod
II with offset t div II. The SRAM ports, captures, broadcast words and
the pivot unit are booked modulo II with the bookings of ``Body``, and a
step without a command can join an instruction of the same counts in its
slot, whatever that instruction's offset. The stores of several rounds
are split into one instruction a round before scheduling, so that they
can pair with the update's loads of the other stage. P(k) reaches the
next stage as a loop-carried need of each read of P(k + 1), and the
running sum of mu as one of its own. The reads of P(k + 1) are held back
by a release time, so that the chain from them
to P(k) does not also hold the update, whose steps they do not need.

Each part of a stage that had a fixed word in the map of the first
program is now a group of words that the scheduler sees at an address of
its own above the register file. Once the steps are placed, each group
gets an address and a stage code by its lifetime, on a circle of two
bodies: a group that names the own bank is live at its times, and one
that names the bank of the stage before at its times plus II. The sums
of H and A'PA no longer wait for the whole update, since the update's
scratch no longer shares words with H. ``Body``, ``factor_stage`` and the
terminal stage are unchanged, and ``factor_sweep(code, 1)`` still builds
the program of one stage in flight.

2. Figures
==========

The rows below are ``python3 model/test_program2.py`` and
``python3 model/test_program2_solve.py`` at the commit named, with
OPENBLAS_NUM_THREADS=1. The body figures are read from the schedule that
``factor_loop`` returns at the same commit. At d1ee077 the reads of
P(k + 1) are released at cycle 140 and every other step goes as early as
it can. At c6d5c68 they are released at cycle 100, and a second schedule
holds back each step that needs nothing (the clears of T, of the roots
and of the terms) until just before its first user in the first
schedule, which shortens the lives of their words. The allocator there
also tries 400 orders of the groups drawn with a fixed seed.

=========================================  ==========  ==========  ==========
Figure                                     0fd3d63     d1ee077     c6d5c68
=========================================  ==========  ==========  ==========
stages in flight                           1           2           2
body length (II), cycles                   678         599         571
factor sweep at (8, 4, 10), cycles         6,967       6,787       6,479
longest iteration at (8, 4, 10), cycles    13,958      13,778      13,470
factor sweep, instructions                 270         290         285
whole program, instructions                512         532         527
elements a stage                           579         579         579
waits a body, cycles                       119         76          48
recurrence through P as placed, cycles                 464         476
=========================================  ==========  ==========  ==========

Every word is equal to the model in every test at both commits: the
terminal stage, the factor sweep and the pivot errors at the sizes of
``test_program2.py``, the vector phases, the prologue with the sweep and
the six solves of ``test_program2_solve.py``. Both self-tests still see
their bad programs.

The solves gave the longest iterations below, against those of commit
0fd3d63.

==========  ==========  ==========  ==========
Problem     0fd3d63     d1ee077     c6d5c68
==========  ==========  ==========  ==========
8,4,10 /10  13,958      13,778      13,470
5,3,7 /5    9,884       9,941       9,717
2,1,3 /2    4,452       4,825       4,713
3,2,3 /3    4,452       4,825       4,713
1,1,1 /1    1,736       2,267       2,211
8,3,10 /9   13,958      13,778      13,470
==========  ==========  ==========  ==========

The smaller problems gain less or lose, because the loop takes N + 1
bodies of II cycles at every size where the first program took N stages
of about 678, and the fill and drain bodies each hold one stage only.

3. What bounds II
=================

The recurrence through P, from the first read of P(k + 1) to the last
write of P(k) with its distance, is 305 cycles in the step graph with the
square root and the reciprocal in the pivot chain (c6d5c68). With the
reciprocal alone it would be 277 cycles. That figure is the same graph
with the pivot distances of the reciprocal and no 1/l element, a what-if
of the script and not a program, since the square root must stay. In the
placed body the chain runs from cycle 100 to cycle 570 of the stage, 476
cycles, so the recurrence does not bound II.

The words bound it. A stage issues 579 elements in 214 steps and 14 of
the steps ride, so a body holds 523 busy cycles. From II 560 upwards the
scheduler places every step at some of the release times, but the stage
words then need up to 100 to 111 live words at the peak of two stages
against the 96 words of the two banks, so no map is found below 571. At
the other release times the updates of P come too late for the next
stage's reads. Below 560 the late steps also find no free slots. Of the
204 elements of steps without a command (the update's loads, the
reciprocal passes, the stores and the passes of F), only those of 14
steps ride, because a step rides only on an instruction of its own
counts.

4. Word map
===========

The stage words at II 571 (c6d5c68) are listed below. P(k) keeps words
32 to 40, where the terminal stage leaves P(N). The words 0 to 31 keep
their persistent use. The lifetimes are cycles of the stage's own
timeline, with the reads of P(k) by the next stage counted in it.

==============  =====  =======  ======  ==========
Group           Words  Address  Stage   Live
==============  =====  =======  ======  ==========
P(k), p(k)      9      32       own     321-964
input scratch   10     32       own     11-234
F all s         8      41       own     446-583
H, L'           16     41       before  171-561
P(k+1) c(k)     1      41       own     274-393
w               1      42       own     388-441
D, g, addends   6      43       own     0-441
[B A] rows      12     49       own     171-448
kff             4      49       own     484-605
F rows          4      57       before  331-575
state scratch   10     57       before  42-324
H^-1            4      61       before  389-634
roots           8      61       own     194-460
T rows          12     67       before  89-448
1/l             4      69       own     237-567
gains           4      73       before  483-869
y               4      73       own     394-543
==============  =====  =======  ======  ==========

Two groups at one address and stage never meet on the circle of two
bodies, and a group that names the stage before meets the own groups of
the next stage half a circle later.

5. Open items
=============

* Splitting the update's loads into one element a tile, so that they can
  ride on single commands, is built (``split_riders`` with loads). At
  d1ee077 it did not give a better II: the first II found was 635,
  because the first-fit placement fragments the slots.
* The scheduler places each step at its earliest free slot in the order
  of its height and does not move a placed step, so the stores, which
  come last, keep the update's scratch and the gains live long.
* The figures of program section 7.9.9 and the README are not updated.
* The part runs from a loaded state, as in run record correction program
  1, and the checks of its section 4 are still not made.
