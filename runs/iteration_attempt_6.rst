.. ===========================================================================
.. iteration_attempt_6.rst
.. Four lanes a tile with paired elements, model only
.. ===========================================================================

====================================================================
Iteration attempt 6: four lanes a tile, two elements a cycle (model)
====================================================================

1. Change
=========

The floor table of section 7.5 of the program specification puts three
floors of a full-size iteration above 7,000 cycles: the issued elements
(17,782), the broadcast words of the busier lane (11,861) and the PE
operations on 8 PEs (8,229). Only an element that does more work lowers all
three, so this attempt gives every tile four lanes (16 PEs) with one
broadcast word a lane and lets one cycle carry two elements. It was
measured in a copy of the model and the instruction-set simulator. No RTL
file and no landed model file changed.

Lanes 2 and 3 of a tile hold no rows of their own. A paired VEC expands
elements 2m and 2m + 1 of its stream in one cycle, the first on lanes 0 and
1 and the second on lanes 2 and 3 of every tile, and lane l + 2 uses the
register file of lane l. Each of the two register files of a tile therefore
has six read ports and two write ports, and holds the same 64 words as
today. A split VEC expands each element on both halves instead, lanes 2 and
3 reading the other macro of the pair (dyn0 and dyn1, for example) at the
same address into word d + s. Only the A(k) columns use it, rows 4 to 7
coming from dyn1 in the cycles that load rows 0 to 3 from dyn0.

Rows were not spread over the 16 PEs, for two reasons. The program has 12
rows (8 state and 4 input), so a row a PE leaves four PEs without work and
does not shorten the row-parallel products, loads and stores that make up
most of the iteration. Pairing halves the cycles of every element that
pairs and keeps every operation in its order, so the results stay the same
bit for bit. A register file of its own for each of the 16 PEs would cost
about as many cells (section 3 below) but would not hold the words that the
second element of a cycle reads.

The resources are accounted for as listed below.

========================  ===================================================
Resource                  Rule in the copy
========================  ===================================================
register file             one for lanes l and l + 2, six reads and two writes
                          a cycle. Two writes of one word in a cycle are a
                          program error.
SRAM ports                every macro keeps one read port and one read/write
                          port, and writes only on port 0. The second
                          element of a cycle reads channel A on port 0 and
                          channel B on port 1. The simulator's port check
                          covers all four read channels.
SRAM writes               one a cycle, so a paired VEC never writes SRAM
reduction network         one four-input unit a lane, four in all. Codes 1
                          and 2 give lanes 2 and 3 the results of lanes 2
                          and 3.
pivot unit                unchanged (P = 16, one operation a cycle), never
                          used by a paired VEC
scalar registers          written by single elements only
distances                 the table of section 7.3, unchanged and checked by
                          the simulator cycle by cycle
instruction               209 bits (``pair``, 1 bit, and ``split``, 3 bits),
                          489 of the 512 words (today 451)
========================  ===================================================

The generator pairs every VEC of more than one element except those that
write SRAM or a scalar register or use the pivot unit, those that read both
channels from one macro, and those whose elements would read a word fewer
than 6 cycles after another element of the same instruction writes it. An
element that takes a reduction result as its broadcast pairs only where its
producer pairs alike, which the elimination's rows do. Because two elements
a cycle bring a reader nearer to its writer, the generator now checks the
register-file distance of every instruction against the instructions before
it and waits where needed. ``model/pairing.py`` ran the program on 12
sizes and kept three instructions single whose paired reads met a write on
port 0, and put one idle cycle before one more.

Four changes of order were made to use the pairs. Each leaves every value
and its operation order as in section 2.6 of the algorithm specification:

* The rows of A'P and B'P alternate, so that each sum comes back to its
  word after 8 cycles.
* Rows 0 to 3 of E come before [H M], whose rows then follow one another
  every 6 cycles, and rows 4 to 7 of E run in the wait for the first pivot.
* The first part of each pivot row is sent ahead of the pivot's factors, so
  that its elimination starts 6 cycles after them.
* The copy of M moved into the first pivot's alignment.

No summation order changed. ``model/compare.py`` ran 10 problems of sizes
1, 1, 1 to 8, 4, 10 for two or three iterations on today's model and on the
copy, and all six memories and the STATUS agreed in every word. The copy's
self-test passed 33 of 33 checks, among them the three solves against the
dense reference at TOL = 1e-7 (largest error 2.0e-4 at 8, 4, 10 against the
limit of 1e-3), the chain-order check and the size sweep (107 of 107 runs
clean). Its check of the committed cases (a copy of ``tests/cases``)
compared the solution stream, the beat count and STATUS of all 17 cases,
which matched, and reported the cycle counts, which this change alters,
without comparing them. The case full_a converged in 9 iterations as
committed, in 136,692 solve cycles against 188,210, and full_b and full_c
stopped at their limit of 2 iterations as committed. With
``--perturb --quick`` the self-test failed 5 checks, and ``compare.py
--perturb`` reported one run that differs.

2. Measured cycles
==================

The cycles below are measured by ``model/floors.py`` in the second
iteration of random problem 5 at 8, 4, 10, on an unchanged copy of today's
model (``baseline/model``) and on the changed copy (``model``). The phases
are those of the table of section 7.5.

==============================================  ======  =======  ======
Phase                                           Today   Attempt  Change
==============================================  ======  =======  ======
update, reciprocal products and mu              1,942   1,599    -343
factor sweep with the predictor backward sweep  9,613   6,757    -2,856
predictor forward sweep and step                2,429   1,706    -723
centring, corrector sweeps and step             6,782   4,990    -1,792
iteration (ITER_CYCLES)                         20,766  15,052   -5,714
==============================================  ======  =======  ======

The loop lengths measured by ``model/schedule.py`` are listed below.

=======================================  =====  =======
Loop                                     Today  Attempt
=======================================  =====  =======
update pass, one slot                    185    151
factor sweep, one stage                  954    671
predictor forward sweep, one stage       237    165
corrector backward sweep, one stage      358    261
corrector forward sweep, one stage       305    223
=======================================  =====  =======

The floors of the paired program, counted as in section 7.5, are listed
below. The issued column counts the cycles that expand one or two
elements, the PE operations are spread over 16 PEs and the broadcast floor
counts the busiest of the four lanes.

==============================================  ========  ======  ======  =========  =========  =========  =====
Phase                                           Measured  Issued  PE ops  Reduction  Broadcast  SRAM port  Chain
==============================================  ========  ======  ======  =========  =========  =========  =====
update, reciprocal products and mu              1,599     1,368   443     602        802        640        121
factor sweep with the predictor backward sweep  6,757     5,258   2,433   2,180      3,216      1,240      3,116
predictor forward sweep and step                1,706     1,288   330     122        902        280        818
centring, corrector sweeps and step             4,990     3,764   910     566        2,465      820        1,683
iteration                                       15,052    11,678
==============================================  ========  ======  ======  =========  =========  =========  =====

``model/limits.py`` sorts the cycles of each phase by what they hold, as
below: two elements, no element (idle), or one element, by the reason that
its instruction did not pair.

==============================================  =====  =====  =====  ==========  ======  ==========  =====
Phase                                           Two    Idle   Store  One macro   Result  Collision   Other
==============================================  =====  =====  =====  ==========  ======  ==========  =====
update, reciprocal products and mu              363    231    600    240         0       160         5
factor sweep with the predictor backward sweep  2,966  1,499  1,880  240         0       0           172
predictor forward sweep and step                793    418    120    240         40      0           95
centring, corrector sweeps and step             1,982  1,226  560    920         120     0           182
iteration                                       6,104  3,374  3,160  1,640       160     160         454
==============================================  =====  =====  =====  ==========  ======  ==========  =====

"Store" counts elements that write SRAM, a scalar register or use the pivot
unit, "one macro" loads that read both channels from one macro, "result"
elements that take a reduction result as broadcast, "collision" the
instructions kept single by ``pairing.py``, and "other" instructions of one
element and the last element of a paired instruction of odd length.

What limits each phase is then as follows:

* Update. SRAM writes (the iterate and duals, 360 cycles, and the
  reciprocal products through the pivot unit, 240) and the two ports of
  itr1, whose port 0 carries 640 accesses.
* Factor sweep. Stores (1,880 cycles, of which the Schur products take 560,
  P(k+1) and w(k) 560, the gains and H^-1 520, and the pivot unit's
  operations with the cleared reciprocals 240) and the elimination, which
  waits 99 cycles a stage on the pivot unit and the reduction round trip.
  Each pivot takes 47 cycles from one reciprocal to the next.
* Predictor forward sweep. The x+ chain of each stage (418 idle cycles),
  with the loads of each stage's gain rows and [B A] rows ahead of it, which
  cannot overlap the previous stage because their register-file words hold
  the ratio terms.
* Centring and the corrector sweeps. Loads from one macro (920 cycles, the
  P rows from ctg0 and the duals and reciprocal products from itr1), stores
  (560) and the chains of the ratio terms and the corrector's vector
  recursion (1,226 idle cycles).

3. Cost
=======

No RTL was written and no synthesis, placement or timing run was made for
this attempt. The figures below are estimates from the breakdown of section
9.11 of the physical design specification (tile of commit 294de09, top of
commit 765b698).

The tile holds today two register files of 6,116 and 6,047 cells (2,048
word flops, 64 clock gates and three read trees of about 1,335 cells each)
and two FMA lanes of 4,624 cells. The estimate for four lanes is listed
below.

==============================  ============  ===============================
Unit                            Today         Four lanes (estimate)
==============================  ============  ===============================
register files                  12,163        about 24,980 (two files, each
                                              of 2,048 flops, 64 gates, six
                                              read trees of 8,010 cells, a
                                              write select of 2,048 mux2 and
                                              320 cells of address compares)
FMA lanes                       9,247         18,496
lane wrappers and tile logic    786           about 1,420 (broadcast input
                                              and partial-sum registers of
                                              two more lanes, the second
                                              address set and write-back pipe)
tile                            22,196        about 44,900 (ceiling 52,500)
top                             37,186        about 50,200
whole (four tiles and top)      125,970       about 229,800
==============================  ============  ===============================

The top grows in the reduction network (one four-input unit and the capture
and broadcast registers of two more lanes a tile, about +10,350 cells), the
sequencer (the second element's address generators, the pair and split
control and a program table of 489 words of 209 bits, about +1,700) and the
read routing (read channels C and D, the port-address selection and the
broadcast sources of lanes 2 and 3, about +1,000). Register files of their
own for all 16 PEs, each with one write port, would come to about the same
tile (about 44,000 cells). Two copies of each file of a lane pair, to keep
three read ports a copy, would need two write ports a copy and come to about
53,900 cells, above the ceiling.

By area the tile grows more than by cells, to about 435,000 um2 against
234,624 um2, because the word flops and the read trees are its largest
cells. At 52% utilization that is an outline of about 900 um x 960 um
(today 671.94 um x 715.86 um). Four such tiles in one row along the south
edge take about 3,720 um, wider than today's top outline of about 3,360 um,
so the top floorplan of section 9.4 of the physical design specification
does not hold as it stands. The top outline was not worked out.

The wiring grows as follows:

* Tile signal pins rise from about 168 to about 325 (a second set of
  register-file addresses and lane enables, 64 more broadcast bits in and 64
  more partial-sum bits out), all on the north edge.
* Between the tiles and the top, the broadcast and partial-sum buses grow
  from 256 to 512 wires each.
* Inside the tile, every word flop of a register file drives six read trees
  instead of three, with the FMA of lane l on one side and that of lane
  l + 2 on the other.

The tile's setup slack is +0.381 ns at ss_100C_1v60 today (run
tile-route-3). The change adds load to every word flop (six first-level
multiplexers instead of three), a 2:1 write select in front of every word
flop and an OR of two address compares in every word clock gate's enable,
and longer wires from the command and broadcast input registers to four
lanes in a larger tile. On the top, the doubled buses run over a wider die
within the port budgets of section 9.7. Whether the read path, the write
path or the clock-gate enable would then be worst, and by how much, was not
found. The path that sets today's slack was not looked up either, so the
slack after the change is unknown, and a negative figure cannot be ruled
out without a synthesis trial.

4. Limit
========

The attempt takes the iteration from 20,766 to 15,052 cycles, 8,052 above
the requirement of 7,000. Of its cycles, 6,104 hold two elements. The rest
are bound by resources and chains that more lanes do not widen:

* SRAM writes, one a cycle for the machine, in 3,160 cycles. Most stored
  vectors lie in one macro, and a macro has one write port.
* Loads that read both channels from one macro, in 1,640 cycles, at two
  words a cycle a macro.
* Idle cycles, 3,374, of which about 990 are the elimination's wait on the
  pivot unit and the rest the dependency chains of the sweeps.

These three alone come to 8,174 cycles. Reaching 7,000 would need, beyond
this attempt, SRAM writes to two macros in one cycle with a memory map that
splits every stored vector over a macro pair, a factorization that forms
P(k) in the register files (input rows in PEs of their own, so that the
elimination covers all 12 rows and the Schur products with their store and
reload go away), loads of the next stage during the current one (register
files of more words, run record iteration attempt 4) and a shorter pivot
path (run record iteration attempt 3). None of these was measured with
paired elements, and their gains were not added up. The requirement is not
met.

The copy's changes to the model are kept as a patch against the model of
commit bc5eedf (``runs/iteration_attempt_6.patch``), with the generated
single list ``model/unpaired.txt`` among them. ``sh
runs/iteration_attempt_6.sh``, run from the project's root, applies it to
a scratch copy, regenerates the single list, writes the reports of both
models and runs ``compare.py`` and the self-test with the size sweep
(about two minutes, one thread). Run at commit 59c3a17, it gave the
figures above.
