.. ===========================================================================
.. iteration_attempt_7.rst
.. Three datapath steps on top of attempt 6, model only
.. ===========================================================================

=====================================================================
Iteration attempt 7: stores, pivot and register files on attempt 6
=====================================================================

1. Change
=========

Attempt 6 (four lanes a tile, two elements a cycle) left a full-size
iteration at 15,052 cycles, bound by SRAM writes, loads from one macro and
idle cycles (run record iteration attempt 6). This attempt adds to the same
model copy the three datapath changes that its record names, one after the
other, and measures the cycles after each. No RTL file and no landed model
file changed. The environment variable ``ATTEMPT_STEP`` selects how many
steps are on, so every figure below comes from one copy of the model and
the instruction-set simulator. The steps are listed below.

=====  ==============================================================
Step   Datapath and program
=====  ==============================================================
6      attempt 6 as recorded
a0     SRAM writes to two macros in one cycle over interleaved pairs
a      a0, with every read free to take either port of its macro
b      a, with a pivot latency of P = 4 instead of 16
c      b, with register files of 128 words and next-stage loads
=====  ==============================================================

Step a0 interleaves the factor pair and the iterate pair. Word w of ctg0
or ctg1 (itr0 or itr1) is held in the macro that bit 0 of w selects, at
word w / 2 of that macro for ctg0 (itr0) and at word 256 + w / 2 for ctg1
(itr1). The word map of section 5 of the memory map specification is kept
as it stands, so the program's addresses, the load image and the solution
stream do not change, and only the macro that holds each word does. A
stored vector of stride 1 therefore alternates between the two macros, and
a load of channels A and B from one region, which attempt 6 kept single,
reads two words of each macro. The dynamics pair, which only the prologue
writes, keeps its split by rows. A paired VEC may now write SRAM. Each of its two elements
writes on port 0 of the macro of its own address, the second taking the
sums of lanes 2 and 3. Two writes to one macro in a cycle are a program
error, and the generator keeps such an instruction single. The H^-1 store
now runs a row at a time (tile mask by outer index), so that its two
elements of a cycle write both macros. B u+ and the B'w' partials take the
sums of a paired store as their broadcast and are paired alike.

With a0 the generator kept 15 instructions single and put 36 idle cycles
before 5 instructions, because the fixed port rule of attempt 6 (channel A
on port 1 for the first element and on port 0 for the second) made reads
meet the writes that now use port 0 of both macros. In step a a read takes
whichever port of its macro the write and the earlier reads of the cycle
leave free, in the order write, then channels A and B of the first element,
then those of the second. A third access to one macro in a cycle is a
program error.

Step b sets P = 4. The pivot result is in its register in T + 15, the
pivot broadcast distance is exactly 16 and the distance from a pivot write
to an SRAM read is 19, and the generator, the simulator and
``model/floors.py`` take them from one constant. The centring copies 1/mu
into the register files before alpha sum, where its exact alignment now
falls. Because the reciprocals of one update slot then land in both macros
of the iterate pair during the first loads of the next slot, the update
pass loads the input parts (one channel) first.

Step c gives every register file 128 words. Register-file addresses grow to
7 bits, and each of the four address generators gets a bank bit, which
flips address bit 6 on odd stages. A 2-bit field ``ahead`` marks a load of
the next stage, whose elements then take their cycles with no access and
no lane enabled when that stage does not exist (k = N - 1 in an up loop,
k = 0 in a down loop), so no word outside section 5 is read and nothing is
cleared. The instruction grows to 219 bits, and the program takes 504 of
the 512 words. The program uses the words as follows:

* Forward sweeps. The gain rows, [B A] rows and c(k) of stage k lie in
  words 32 to 53 of the stage's bank, and those of stage k + 1 are loaded
  into the other bank during stage k, in steps of three columns that the
  list scheduler places in the waits. The ratio terms and partial sums
  moved to words that no bank uses, so they no longer wait for the gains
  to be spent.
* Factor sweep. The duals, reciprocal products, z and q r that the tail
  of slot k - 1 reads are loaded into words 64 to 75 by the head of stage k,
  in the alignments of the elimination as far as they fit. The terminal
  head loads those of slot N - 1.
* Corrector backward sweep. The loads of slot k - 1 (words 64 to 77) form
  a chain of their own, after the barrier terms of slot k have read their
  words.

No summation order changed. ``model/compare.py`` ran its 10 problems (sizes
1, 1, 1 to 8, 4, 10, two or three iterations) on today's model and on the
copy at every step, and all six memories and the STATUS agreed in every
word at every step. The self-test with the size sweep, run on a copy of
the committed cases of ``tests/cases`` (19 cases), passed 35 of 35 checks
at every step. At step c, the three solves against the dense reference
gave a largest error of 2.0e-4 at 8, 4, 10 against the limit of 1e-3, the
chain-order check found no word that differs for the reversed and two
shuffled orders at 8, 4, 10 and at 3, 2, 3, the size sweep ran 107 of 107
runs clean, and every committed case gave its solution stream, beat count
and STATUS. The cycle counts of the cases change and were reported, not
compared (full_a, for example, took 36,924 solve cycles against 63,614
committed). With ``--perturb``, ``compare.py`` reported one run that
differs and the self-test (with ``--quick``) failed 5 of 33 checks.

The resources are accounted for as listed below.

========================  ===================================================
Resource                  Rule in the copy
========================  ===================================================
register file             as attempt 6 (one for lanes l and l + 2, six reads
                          and two writes a cycle), 64 words, 128 from step c
SRAM ports                every macro keeps one read port and one read/write
                          port, and writes only on port 0. Fixed ports as
                          attempt 6 in steps 6 and a0, the free port in
                          steps a to c. The simulator checks every port of
                          every macro in every cycle.
SRAM writes               one a macro a cycle, so two a cycle from a paired
                          VEC from step a0 on
reduction network         as attempt 6, four four-input units
pivot unit                one operation a cycle, never in a paired VEC,
                          P = 16 in steps 6 to a, P = 4 from step b
scalar registers          written by single elements only
distances                 the table of section 7.3 of the program
                          specification with the pivot distances 16 and 19
                          from step b, checked by the simulator cycle by
                          cycle
instruction               209 bits in steps 6 to b, 219 bits in step c
========================  ===================================================

The copy simplifies the design in the ways listed below.

* The port arbiter of step a is modelled as a fixed order of requests in
  each cycle. Its logic, and its path from address bit 0 of four read
  channels and the pending write to the address pins of 12 ports, were not
  designed.
* The load stream keeps the format of section 5 of the memory map
  specification, addressed by memory and word, and the solution stream
  reads the iterate words as today. The interleave that both need on the
  load and solution paths was not designed.
* ``model/pairing.py`` now probes 13 sizes. The size sweep of step c found
  a port collision at 7, 4, 2, which the 12 sizes of attempt 6 did not
  reach, so that size was added, and every step was measured with the new
  list.
* Other orders of the chains need more WAIT instructions than the shipped
  one, and at step c they no longer fit 512 words. The chain-order check
  therefore builds them with a table of 1,024 words and 10-bit targets,
  and with their own list of port collisions found as ``pairing.py`` finds
  that of the shipped order. The factor sweep test program gets its own
  list too, because its VEC instructions are numbered unlike the solver
  program's. The shipped program is still held to 512 words.
* The interleave changes the words that each macro of the factor and
  iterate pairs holds (itr0 and itr1 hold 493 and 492 used words, up to
  words 496 and 495), so the WORDS_USED figures of section 5.1 of the
  memory map specification no longer apply. The word map and its region
  check are those of section 5.
* The port collisions of step a to c are resolved by keeping instructions
  single or by idle cycles, as ``pairing.py`` finds them one at a time, and
  not by a schedule that knows the ports.

An interleave by bits 0 and 2 of the address, so that channels A and B of
one element always read different macros, was also run on the program
before the update pass was reordered. It gave 13,708, 13,257 and 12,132
cycles at steps a, b and c, within 100 cycles of the interleave by bit 0,
and it is not in the copy.

2. Measured cycles
==================

The cycles below are measured by ``model/floors.py`` in the second
iteration of random problem 5 at 8, 4, 10, and the phases are those of the
table of section 7.5 of the program specification. Today's model gives
20,766 cycles.

Step a0 changed the phases as listed below.

==============================================  =========  ======  ======
Phase                                           Attempt 6  a0      Change
==============================================  =========  ======  ======
update, reciprocal products and mu              1,599      1,839   +240
factor sweep with the predictor backward sweep  6,757      6,013   -744
predictor forward sweep and step                1,706      1,636   -70
centring, corrector sweeps and step             4,990      4,540   -450
iteration (ITER_CYCLES)                         15,052     14,028  -1,024
==============================================  =========  ======  ======

Step a changed the phases as listed below.

==============================================  ======  ======  ======
Phase                                           a0      a       Change
==============================================  ======  ======  ======
update, reciprocal products and mu              1,839   1,419   -420
factor sweep with the predictor backward sweep  6,013   6,013   0
predictor forward sweep and step                1,636   1,636   0
centring, corrector sweeps and step             4,540   4,540   0
iteration (ITER_CYCLES)                         14,028  13,608  -420
==============================================  ======  ======  ======

Step b changed the phases as listed below.

==============================================  ======  ======  ======
Phase                                           a       b       Change
==============================================  ======  ======  ======
update, reciprocal products and mu              1,419   1,287   -132
factor sweep with the predictor backward sweep  6,013   5,663   -350
predictor forward sweep and step                1,636   1,624   -12
centring, corrector sweeps and step             4,540   4,523   -17
iteration (ITER_CYCLES)                         13,608  13,097  -511
==============================================  ======  ======  ======

Step c changed the phases as listed below.

==============================================  ======  ======  ======
Phase                                           b       c       Change
==============================================  ======  ======  ======
update, reciprocal products and mu              1,287   1,287   0
factor sweep with the predictor backward sweep  5,663   5,357   -306
predictor forward sweep and step                1,624   1,353   -271
centring, corrector sweeps and step             4,523   3,955   -568
iteration (ITER_CYCLES)                         13,097  11,952  -1,145
==============================================  ======  ======  ======

The three steps together take the iteration from 15,052 to 11,952 cycles,
3,100 fewer. The loop lengths measured by ``model/schedule.py`` are listed
below (cycles of one pass, with the WAIT cycles in it). Idle cycles put in
by ``pairing.py`` are not WAITs of the generator and are not counted in
the second figure.

===================================  ========  ========  ========  ========  =======
Loop                                 6         a0        a         b         c
===================================  ========  ========  ========  ========  =======
update pass, one slot                151, 13   175, 15   133, 13   121, 13   121, 13
factor sweep, one stage              671, 147  595, 154  595, 154  560, 119  527, 95
predictor forward sweep, one stage   165, 36   158, 43   158, 43   158, 43   126, 13
corrector backward sweep, one stage  261, 54   237, 60   237, 60   237, 60   210, 33
corrector forward sweep, one stage   223, 54   202, 61   202, 61   202, 61   164, 18
===================================  ========  ========  ========  ========  =======

The floors of the program of step c, counted as in attempt 6, are listed
below.

==============================================  ========  ======  ======  =========  =========  =========  =====
Phase                                           Measured  Issued  PE ops  Reduction  Broadcast  SRAM port  Chain
==============================================  ========  ======  ======  =========  =========  =========  =====
update, reciprocal products and mu              1,287     1,028   443     422        642        486        121
factor sweep with the predictor backward sweep  5,357     4,378   2,433   1,380      2,832      1,036      2,636
predictor forward sweep and step                1,353     1,152   330     62         780        280        806
centring, corrector sweeps and step             3,955     3,236   910     286        2,143      900        1,671
iteration                                       11,952    9,794
==============================================  ========  ======  ======  =========  =========  =========  =====

``model/limits.py`` sorts the cycles of step c by what they hold, as
below. The columns are those of attempt 6, with "store" now counting the
pivot unit's operations and the scalar writes only.

==============================================  =====  =====  =====  =========  ======  =========  =====
Phase                                           Two    Idle   Store  One macro  Result  Collision  Other
==============================================  =====  =====  =====  =========  ======  =========  =====
update, reciprocal products and mu              703    259    240    0          0       80         5
factor sweep with the predictor backward sweep  3,894  979    200    32         0       0          252
predictor forward sweep and step                1,017  201    0      0          0       40         95
centring, corrector sweeps and step             2,654  719    0      320        0       80         182
iteration                                       8,268  2,158  440    352        0       200        534
==============================================  =====  =====  =====  =========  ======  =========  =====

What each step did is as follows:

* Step a0 paired every store, so the store cycles of attempt 6 (3,160) fell
  to the 440 of the pivot unit and the scalar writes, and the loads from
  one macro (1,640) to 352. The update pass lost 240 cycles to idle cycles
  and single loads before its port collisions, which step a removed.
* Step b saved 35 cycles a factor stage, where each of the four pivots
  waits 12 cycles fewer, and 132 in the update pass, which now loads the
  input parts first. The chain floor of the
  factor sweep fell from 3,116 to 2,636 cycles.
* Step c took the predictor forward stage from 158 to 126 cycles and the
  corrector forward stage from 202 to 164, and saved 33 cycles a factor
  stage and 27 a corrector backward stage. The elimination still waits
  about 38 cycles a stage on the pivot chain, more than the loads of the
  next tail fill.

3. Cost
=======

No RTL was written and no synthesis, placement or timing run was made for
this attempt. The figures below are estimates on top of those of attempt 6
(tile about 44,900 cells, top about 50,200), from the breakdown of section
9.11 of the physical design specification. The ceilings are 52,500 cells
for the tile and 48,000 for the top, so attempt 6 alone is already about
2,200 cells above the top ceiling, and every step below stays above it.

The estimate of each step is listed below.

=====  ===========================================  ======  ======  =========
Step   Added logic                                  Tile    Top     Ceiling
=====  ===========================================  ======  ======  =========
a0     write address generator of the second        44,900  50,900  top
       element and its 14-cycle pipe (about 350),
       a second write address and write data
       input at port 0 of six macros (about 250),
       lane 2 and 3 result select (about 50),
       macro select from address bit 0 (about 50)
a      12 port address selects over four read       44,900  52,000  top
       channels and the write (about +220), read
       data of four channels from 12 ports (about
       +770), arbiter and steering of the
       returning data (about +150)
b      pivot pipelines of about 3 stages instead    44,900  50,300  top
       of 13, about 1,700 fewer step registers in
       the two units, the same digit logic
c      two register files of 128 words, each of     69,900  50,700  tile, top
       4,096 flops, 128 clock gates, six read
       trees of about 16,020 cells, a write select
       of 4,096 mux2 and about 640 cells of
       compares (+24,980 in the tile), 10 more
       bits a ROM word, the bank bits and the
       look-ahead test (about +400 in the top)
=====  ===========================================  ======  ======  =========

With step c the whole solver (four tiles and the top) comes to about
330,300 cells, against 125,970 today and about 229,800 for attempt 6.

Step b is the least certain. Each of today's 13 pipeline steps of
``ipm_recip`` and ``ipm_sqrt`` retires two result digits (section 3.7 of
the datapath specification, run record iteration attempt 3). With P = 4
each remaining stage has to chain four or five of them, four to five times
today's step depth, and attempt 3 already found P = 8 to need twice that
depth without finding its slack. A digit recurrence of that depth is
unlikely to meet 12.0 ns, and a unit built on a multiplier instead was not
estimated.

By area, step c grows the tile from about 435,000 um2 (attempt 6) to about
730,000 um2, because the word flops and the read trees are its largest
cells. At 52% utilization that is an outline of about 1,180 um x 1,180 um,
and four tiles in a row take about 4,700 um, against today's top outline
of about 3,360 um. Each read tree gains one 2:1 level, and the register
file addresses add 8 tile pins. Step a puts the arbiter between the
sequencer's address registers and the address pins of the macros. The
slack of none of these paths was found.

4. Limit
========

The iteration takes 11,952 cycles after the three steps, 4,952 above the
requirement of 7,000. What binds it now is the number of elements. The
program of step c expands its elements in 9,794 cycles, 8,268 of them with two,
so even with every element paired and no idle cycle the iteration would
take at least 8,268 + 1,526 / 2 = 9,031 cycles. The remaining idle cycles
(2,158) are those of the dependency chains, 979 of them in the factor
sweep, where the four pivots of the elimination and the barrier terms of
the tail wait on one another. The loads that read both channels from the
stored P(k+1) (the corrector's P c, 320 cycles) stay single, because the
row words that lane 0 of two neighbouring tiles reads in one cycle lie 8
words apart, in one macro.
The PE operations alone come to 4,116 cycles on 16 PEs, and the busiest
lane's broadcast words to 6,397.

Step d, a change of formulation, was not modelled, because the floors
above already bound what it can do and the simulator change that the
example below needs (four more register files, and rows that no lane
pair serves) would not have been finished and checked in the time
available. Reaching 7,000 cycles needs at least 2,031 cycles fewer than
the 9,031 of perfect pairing, that is about 4,060 elements fewer, more than
a fifth of the 18,062 elements of the iteration. Forming P(k) in the
register files with the input rows in PEs of their own, the example of attempt 6, removes
the Schur products M' H^-1 [M h] (56 elements a stage, 560 an iteration)
and the K c products and sums (about 12 elements a stage), about 680
elements or some 350 cycles. It also needs four register files more than
the eight of attempt 6, which the tile of step c cannot hold below its
ceiling. No single change of this kind comes near the 4,060 elements, so
this family of microarchitectures, in which every operand that differs
between PEs reaches a register file as one broadcast word a lane a cycle,
does not reach 7,000 cycles with these steps. The requirement is not met.

The copy's changes to the model are kept as a patch against the model of
commit b3497b9 (``runs/iteration_attempt_7.patch``), with the generated
single lists ``model/unpaired_*.txt`` of every step among them. ``sh
runs/iteration_attempt_7.sh``, run from the project's root, applies it to a
scratch copy, regenerates the single list of each step, and writes the
cycle, floor and limit reports, the comparison with today's model and the
self-test with the size sweep of every step, then runs both checks once
with ``--perturb`` (about 13 minutes, one thread). With the patch at
another path, ``PATCH`` names it. Run at commit 0db75f3, whose model
differs from that of commit b3497b9 only in the case generator and the
load-word count, it gave the figures above.
