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
by a release time, so that the chain from them to P(k) does not also
hold the update, whose steps they do not need. Each write channel is
booked in the cycle of its write, as the simulator requires since
commit ca2574d.

Each part of a stage that had a fixed word in the map of the first
program is now a group of words that the scheduler sees at an address of
its own above the register file. Once the steps are placed, each group
gets an address and a stage code by its lifetime, on a circle of two
bodies: a group that names the own bank is live at its times, and one
that names the bank of the stage before at its times plus II. The sums
of H and A'PA no longer wait for the whole update, since the update's
scratch no longer shares words with H, and the update's loads no longer
wait for the clear of D, g and the addends, which needs only to come
before the first D. ``Body``, ``factor_stage`` and the
terminal stage are unchanged, and ``factor_sweep(code, 1)`` still builds
the program of one stage in flight.

2. Figures
==========

The commits named in this record are those of the main line. Its
figures of the whole solve were made before the factor sweep and the
vector phases with stages in flight were put together, each beside the
other part as the first program had it, so at a commit where both are in
the main line the solve takes fewer cycles than listed here. The
iteration of the combined program is given in run records iteration
attempt 11 and iteration attempt 12.

The rows below are ``python3 model/test_program2.py`` and
``python3 model/test_program2_solve.py`` at the commit named, with
OPENBLAS_NUM_THREADS=1. The body figures are read from the schedule that
``factor_loop`` returns at the same commit. The versions are listed
below.

=======  =================================================================
Commit   Version
=======  =================================================================
0fd3d63  the first program, one stage in flight
898e66f  two stages in flight, the reads of P(k + 1) released at cycle 140
612aff9  the clears held back to their first user, 400 orders of the
         groups tried by the allocator
0f435cf  the main line with the costate pass and the streams, and the
         first program's sweep, as merged from the main line
a46fb19  612aff9 merged with 0f435cf, write channels booked
2cbb66b  the clear of D, g and the addends moved to the first D
505ba5a  2cbb66b with the update's loads as load streams (an option, not
         the program's default)
246101b  4,000 orders of the groups tried by the allocator
=======  =================================================================

The figures at full size are listed below. The iteration and the whole
program include the costate pass from 0f435cf on.

=========================  =======  =======  =======  =======  =======  =======  =======  =======
Figure                     0fd3d63  898e66f  612aff9  0f435cf  a46fb19  2cbb66b  505ba5a  246101b
=========================  =======  =======  =======  =======  =======  =======  =======  =======
stages in flight           1        2        2        1        2        2        2        2
II, cycles                 678      599      571      678      579      556      585      553
factor sweep at 8,4,10     6,967    6,787    6,479    6,967    6,567    6,314    6,633    6,281
longest iteration          13,958   13,778   13,470   13,958   13,558   13,305   13,624   13,272
factor sweep instructions  270      290      285      270      284      275      303      274
whole program              512      532      527      586      600      591      619      590
waits a body, cycles       119      76       48       119      32       33       35       30
=========================  =======  =======  =======  =======  =======  =======  =======  =======

Every word is equal to the model in every test at each of these commits:
the terminal stage, the factor sweep and the pivot errors at the sizes of
``test_program2.py``, the vector phases, the prologue with the sweep and
the solves of ``test_program2_solve.py`` (six before the merge, seven
after it). The self-tests of ``test_program2.py`` and
``test_program2_solve.py`` still see their bad programs. The row of
505ba5a was run with the stream option switched on for the test's
process (``program2.FACTOR_STREAMS``), and both self-tests see their bad
programs with it as well.
A stage issues 579 elements in each version. Of its 214 steps, 14 ride on
another instruction at 898e66f, 612aff9, 2cbb66b and 246101b, and 8 at
a46fb19.

The solves gave the longest iterations below.

==========  =======  =======  =======  =======  =======  =======  =======
Problem     0fd3d63  898e66f  612aff9  0f435cf  a46fb19  2cbb66b  246101b
==========  =======  =======  =======  =======  =======  =======  =======
8,4,10 /10  13,958   13,778   13,470   13,958   13,558   13,305   13,272
5,3,7 /5    9,884    9,941    9,717    9,884    9,781    9,597    9,573
2,1,3 /2    4,452    4,825    4,713    4,452    4,745    4,653    4,641
3,2,3 /3    4,452    4,825    4,713    4,452    4,745    4,653    4,641
1,1,1 /1    1,736    2,267    2,211    1,736    2,227    2,181    2,175
8,3,10 /9   13,958   13,778   13,470   13,958   13,558   13,305   13,272
==========  =======  =======  =======  =======  =======  =======  =======

The solve of 7,4,9 that stops at its iteration limit of 3, added on the
main line, took 12,039 cycles in its longest iteration at 246101b against
12,600 at 0f435cf. The smaller problems gain less or lose, because the loop takes N + 1
bodies of II cycles at every size where the first program took N stages
of about 678, and the fill and drain bodies each hold one stage only.

3. What bounds II
=================

The recurrence through P, from the first read of P(k + 1) to the last
write of P(k) with its distance, is 305 cycles in the step graph with the
square root and the reciprocal in the pivot chain (246101b). With the
reciprocal alone it would be 277 cycles. That figure is the same graph
with the pivot distances of the reciprocal and no 1/l element, a what-if
of the script and not a program, since the square root must stay. In the
placed body the chain runs from cycle 80 to cycle 544 of the stage, 470
cycles, so the recurrence does not bound II.

The register-file words bound it. At II 549, 552 and 555 the two stages
in flight hold up to 95 live words at a time in the best schedule of each
II, against the 96 words of the two banks, and 101 at II 546. At 553
(246101b) a body has 523 busy cycles and 30 waits. Below 553 the
scheduler still places every step at some release times, but the
allocator finds no map of contiguous groups in 4,000 orders. At the other release times the updates of P come too late
for the next stage's reads. The issue slots are therefore not what
bounds II, and moving loads out of the instructions does not lower it by
itself.

4. Load streams
===============

The simulator and the assembler of the main line (commits c48058c to
dd9d996, merged from the main line) add load and store streams (program section
7.9.10). With the option of 505ba5a each of the update's 14 loads of one
word a PE becomes a load stream: an SSET on an instruction that has no
loads of its own, then whole instructions after it whose elements take
the 8 words (4 for the inputs) in turn, in the load group and range of
the load. Two streams take turns. A stream is placed after all other
steps, within the cycles before the first command that reads its words,
and that command waits a lead of 96 cycles plus half the words of the
streams taken before it. All words stay equal to the model with it (section 2).

It is not the default, because it gives a longer body. At II 585 the 14
streams ride on 52 instructions but need 27 instructions of their own in
free slots and longer lives of the update's scratch, so a body has 550
busy cycles. No II below 585 was found: II 580 with leads of 96, 128
and 160, and II 500 to 578 in steps of 6 with leads of 16 to 96.
Stores, the reciprocal passes and the passes of F still issue as steps of
their own, and no store stream was tried.

5. Word map
===========

The stage words at II 553 (246101b) are listed below. P(k) keeps words
32 to 40, where the terminal stage leaves P(N). The words 0 to 31 keep
their persistent use. The lifetimes are cycles of the stage's own
timeline, with the reads of P(k) by the next stage counted in it.

==============  =====  =======  ======  ==========
Group           Words  Address  Stage   Live
==============  =====  =======  ======  ==========
P(k), p(k)      9      32       own     289-914
input scratch   10     32       own     0-230
H^-1            4      41       own     357-727
1/l             4      41       before  205-541
state scratch   10     42       own     37-351
[B A] rows      12     45       before  151-422
y               4      45       own     362-517
w               1      49       own     356-409
F rows          4      52       own     299-549
H, L'           16     56       own     151-535
T rows          12     57       before  27-422
F all s         8      69       before  420-557
P(k+1) c(k)     1      69       before  243-361
D, g, addends   6      70       before  49-409
kff             4      72       own     458-570
roots           8      72       own     55-434
gains           4      76       own     457-949
==============  =====  =======  ======  ==========

Two groups at one address and stage never meet on the circle of two
bodies, and a group that names the stage before meets the own groups of
the next stage half a circle later.

6. Open items
=============

* Splitting the update's loads into one element a tile (``split_riders``
  with loads) did not give a better II at 898e66f: the first II found was
  635, because the first-fit placement fragments the slots.
* The scheduler places each step at its earliest free slot in the order
  of its height and never moves a placed step, and the allocator keeps a
  group's words for one interval from its first to its last access. A
  schedule that keeps P(k), the gains and H^-1 live for less time, or
  groups split where their words die apart, is what could lower II.
* Store streams were not tried, and the load streams are not placed
  where they would shorten the scratch's lives.
* The figures of program section 7.9.9 and the README are not updated.
* The part runs from a loaded state, as in run record correction program
  1, and the checks of its section 4 are still not made.
