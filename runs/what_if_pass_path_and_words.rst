.. ===========================================================================
.. what_if_pass_path_and_words.rst
.. Correction-solve what-ifs: pass path and register-file words
.. ===========================================================================

=====================================================================
What-ifs of the correction solve: a pass path and more words a PE
=====================================================================

1. Options
==========

Iteration attempt 12 left the correction solve at 10,664 cycles an
iteration at (8, 4, 10), with 2,200 pass elements issuing alone (design
review, DR-80) and the factor sweep's II held at 553 by the words of its
two banks (DR-81). Two changes to the datapath were therefore tried as
options of the instruction-set simulator and of the program builders.
They are what-ifs of the simulator and not the design. No RTL, datapath
section or program section describes them, and every figure below is the
simulator's. With both options off, the program and every figure are
those of iteration attempt 12.

The options are listed below. Commit b4e9120 adds them to the simulator,
the assembler and both schedulers, commit d11cacb adds the switches of
the scripts and the measurements of section 4, and commit 6db026e the
count of merges of section 5.1.

===========  =================  ===========================================================
Option       Switch             Effect
===========  =================  ===========================================================
pass path    ``--pass-path``    a pass may ride on an element that sends a command sum, on
                                a lane sum of its own (``iss2.PASS_PATH`` and
                                ``program2.PASS_PATH``)
more words   ``--words N``      N words a PE and two factor banks of (N - 32) / 2 words
                                (``Machine(rf_words=N)``, with ``asm2.STRIDE_UNIT`` and
                                ``Machine(stride_unit=8)`` for banks above 60 words)
===========  =================  ===========================================================

``model/what_if.py`` switches both on for a process and searches the
factor loop's least II. ``model/iteration_causes.py`` and
``model/test_program2_solve.py`` take the same switches.
``model/test_what_if.py`` tests the options, and its self-test sees a pass
of the wrong PE.

2. Pass path
============

2.1 Rules
---------

The passing PE's word travels on a second path beside the command's
reduction, so an element may hold a pass and a command sum at once. The
pass's lane then has two sums. The command's four-input sum also feeds
the eight-input sum and the broadcast codes of the lane sums, and the pass
sum can be taken only by the element's own routing fields. A
routing field acts on one of them by its source, as the table below gives.
An element without a command sum follows program section 7.9.2 unchanged.

==========================  ========================================  ============  =============
Routing field               Source                                    Sum taken     Stage
==========================  ========================================  ============  =============
result capture, write       lane n sum, with a pass in lane n         pass sum      pass group
channels, scalar write,
pivot operation
the same                    lane n sum without a pass, eight-input    command sum   command group
                            sum
the same                    reciprocal or square root                 as the pivot  as the pivot
                                                                      operand       operand
result capture              own lane's sum                            none          a program error
==========================  ========================================  ============  =============

The second path books three resources. The pass reads its word on the
passing PE's B port through the instruction's ``b`` generator, so the
command must take B from the broadcast, and a pass beside a command with
B = RF[b] remains a program error. The pass sum is one word a lane, held
apart from the command's lane sum register. The routing fields are shared,
so the merges of both schedulers let a pass ride on a command sum only
where every routing field is used by one of the two, the pass's fields
name only its own lanes, the command's fields name none of them, the two
write channels name different macros, and both reduce in SUM mode with an
FMA command.

2.2 Datapath
------------

The needs below are estimates by the density of the pass-path row of
datapath section 3.9.5 (900 cells a tile for six stages of 32 bits in each
of its two PEs, about 2.3 cells a bit). The flush and the multiplexers are
counted at about one cell a bit and input. Nothing was synthesized. The
sum of a pass is its word with a subnormal flushed to zero and an infinity
or NaN reported, as the four-input sum gives it, so the second path needs
that test but no adder.

==============================================  =========  =====
Part                                            Unit       Cells
==============================================  =========  =====
pass word output register, 32 bits a PE         each tile    150
pass words captured in T+9, eight of 32 bits    top          600
passing tile's word a lane, T+10 to T+12        top          450
flush and invalid test, both lanes              top          100
second pair of inputs on the routing            top          300
multiplexers (capture, two write channels,
scalar write, pivot operand)
==============================================  =========  =====

The tile grows by about 150 cells, well within its ceiling. The top grows
by about 1,450 cells, on an estimate that datapath section 3.9.5 already
puts over the top's ceiling of 48,000 once the stream registers are added.
The instruction keeps its width, since the sources decide the sum.

3. More register-file words
===========================

With N words a PE the factor sweep keeps words 0 to 31 across the stages
and gives each of its two banks (N - 32) / 2 words, over which the word
allocator places the stage's groups. KSET's stride field holds 15 units
of 4 words, so banks above 60 words need a unit of 8 words, which the
option sets. Up to 60 words a bank the instruction is unchanged, because
the addresses in it stay below 128 and only the bank offset reaches the
upper words. The register files grow at the density of datapath section
3.9.5 (12,200 cells a tile for 64 more words in each of its two PEs, about
3 cells a bit), as below. Read timing with the larger files was not
estimated.

======  =============  ==========  ===============================
Words   Bank of the    Cells       Tile against its ceiling of
a PE    factor sweep   a tile      52,500 (44,600 today)
======  =============  ==========  ===============================
136     52             1,500       46,100
160     64             6,100       50,700
192     80             12,200      56,800, over
======  =============  ==========  ===============================

4. Figures
==========

``python3 model/iteration_causes.py`` with the switches of the first
column, at commit d11cacb and with OPENBLAS_NUM_THREADS=1, gave the
longest iteration of the (8, 4, 10) problem of seed 10 at TOL 1e-7 below.
``python3 model/test_program2_solve.py`` with the same switches solved
every problem of the test equal to the FP32 model in status, iteration
count, final iterate and costate.

======================  ===========  ==========  ==========  ==========  ==========
Switches                Factor II    Factor      Longest     Passes      Longest at
                                     sweep       iteration   alone       (5, 3, 7)
======================  ===========  ==========  ==========  ==========  ==========
none                    553          6,297       10,664      2,200       7,859
``--pass-path``         553          6,297       10,664      2,200       7,859
``--words 136``         546          6,220       10,587      2,200       7,803
``--words 160``         546          6,220       10,587      2,200       7,803
both, 136 words         546          6,220       10,587      2,200       7,803
both, 160 words         546          6,220       10,587      2,200       7,803
======================  ===========  ==========  ==========  ==========  ==========

The run with both options and 136 words printed the following.

.. code-block:: text

   what-if of the simulator: pass path on, 136 register-file words a PE
   solve 8,4,10 seed 10 TOL 1e-07: converged, 1.3e-05 from the reference, 8 iterations, longest iteration 10587 cycles, 697 instructions

   phase                 cycles   sched   loops   added    command      alone  body wait stage wait       fill   centring    outside
   factor sweep            6220    3971    4264    2249       3599       1556        305          0        546          0        214
   predictor               1641     784     827     857        711        661         48          0        142         77          2
   corrector backward       970     574     574     396        234        533         93          0         86          0         24
   corrector forward       1756    1040    1203     716        801        685         54          0        154          0         62
   iteration 0            10587    6369    6868    4218       5345       3435        500          0        928         77        302

   elements alone, by kind: load 1127, pass 2200, store or other 108

The words save 7 cycles in each of the factor loop's 11 bodies, 77 cycles
an iteration. The pass path saves none, alone or with the words, and the
iteration stays over 7,000 and over 7,700 with either.

5. What bounds them
===================

5.1 Pass path
-------------

No pass of the program rides on a command sum in either scheduler.
``python3 model/what_if.py --census`` pairs each of the program's 138 pass
instructions with every command sum of its phase and names the first
field in the way.

.. code-block:: text

   pass instructions 138, with a command sum in their phase that could carry them 60
   pairs by first obstacle: counts 1602, B port 318, none 84, routing 24

The counts and the B port stop most pairs. Most passes take one element
or four, one tile an element, while the command sums take the counts of
their rows, and all but five of the program's 55 instructions with a
command sum read B from the register file. No scheduler tries any of
the 84 pairs that the fields allow, and why each is not tried (its time,
its needs, or code outside the loop bodies) was not traced.
``python3 model/what_if.py --merges`` counts the merges of a pass with a
command sum of its own counts that the schedulers try while the program
is built.

.. code-block:: text

   merges of a pass with a command sum of its counts: 11
     factor and list, fields clash, B port busy, refused: 3
     factor and list, fields free, B port busy, refused: 8

The vector phases' scheduler tries none. In the factor sweep and the
code placed by the list scheduler every try meets a command that reads B
from the register file. The B port and the counts, not the shared partial sum, therefore
keep the passes alone, and a pass path would gain cycles only with a
B address and read port of its own or with passes and sums of matching
counts.

5.2 Words
---------

At 128 words the factor loop places at no II from 546 to 552 (``python3
model/what_if.py --words 128 --low 546 --high 552``). From 136
words on, the allocator places the words at II 546, with the stage words
up to address 83 at 136 words, and the step scheduler then places no body
below 546 at any release from 0 to 300 in steps of 20. At 192 words a
search of II 500 to 545 with releases from 0 to 395 in steps of 5 also
found none. A diagnostic run, not kept, showed that the steps that find no
place below 546 are mostly the updates of P(k) by F. The scheduler, which
never moves a placed step, is therefore what bounds II with more words,
and the 523 busy cycles of a body leave 23 cycles that it does not fill.

6. Not checked
==============

* Neither change has RTL, a datapath section or a synthesized figure. The
  cells are estimates, and the read timing of the larger register files
  and the routing multiplexers' timing are open.
* ``model/test_program2.py``, ``model/test_program2_vectors.py`` and
  ``model/test_program2_prologue.py`` take no switches and ran only with
  the options off, where their figures are unchanged.
* A pass path with a B address or read port of its own, which section 5.1
  points to, was not built.
* The scheduler's limit below II 546 was not studied beyond the run of
  section 5.2.
