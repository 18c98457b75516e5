.. ===========================================================================
.. iteration_attempt_12.rst
.. Correction-solve program, second round by cause
.. ===========================================================================

=====================================================================
Iteration attempt 12: the added cycles cut by cause
=====================================================================

1. Change
=========

Attempt 11 (commit a917b98) took 11,665 cycles an iteration, 5,296 over
attempt 10's element schedule, and 4,327 of them were elements with loads,
passes or stores that issued alone (run record iteration attempt 11). This
round cuts that cause with the load streams of program section 7.9.10 and
shortens the loop bodies, whose length also sets the fill and drain. The
changes are listed below.

* Factor sweep (run record factor_sweep_in_flight): the stage's D, g and
  addends are cleared just before their first use, the update's loads no
  longer wait for that clear, and the word allocator tries 4,000 orders of
  the stage's word groups. II falls from 571 to 553. Load streams for the
  update's 14 loads were tried and give II 585, because the steps left
  without a host take instructions of their own and the update's scratch
  lives longer. Below II 553 the two stages in flight need more than the
  96 words of their two banks. The streams are therefore an option of the
  builder and not used.
* Vector phases (run record vector_phases_in_flight): loads of one word a
  PE into consecutive PEs become segments, and a segment whose loads
  issue alone moves onto a load stream that rides on other elements, after
  which the body is scheduled again. Each row of A and B is such a
  segment. II falls from 170 to 142 in the predictor, from 88 to 86 in the
  corrector backward sweep and from 189 to 154 in the corrector forward
  sweep.

No store stream is used. Every solve of ``python3
model/test_program2_solve.py`` is equal to the FP32 model in status,
iteration count, final iterate and costate at commit 55430a2, which has
698 instructions.

2. Figures
==========

``python3 model/iteration_causes.py`` at commit 55430a2, with the columns
of run record iteration attempt 11:

.. code-block:: text

   solve 8,4,10 seed 10 TOL 1e-07: converged, 1.3e-05 from the reference, 8 iterations, longest iteration 10664 cycles, 698 instructions

   phase                 cycles   sched   loops   added    command      alone  body wait stage wait       fill   centring    outside
   factor sweep            6297    3971    4264    2326       3599       1556        375          0        553          0        214
   predictor               1641     784     827     857        711        661         48          0        142         77          2
   corrector backward       970     574     574     396        234        533         93          0         86          0         24
   corrector forward       1756    1040    1203     716        801        685         54          0        154          0         62
   iteration 0            10664    6369    6868    4295       5345       3435        570          0        935         77        302

   elements alone, by kind: load 1127, pass 2200, store or other 108

====================================  ========  ==========  ==========
Phase                                 Element   Attempt 11  Attempt 12
                                      schedule  a917b98     55430a2
====================================  ========  ==========  ==========
factor sweep with the update and mu      3,971       6,583       6,297
predictor, step and centring               784       1,949       1,641
corrector backward sweep                   574         992         970
corrector forward sweep and step         1,040       2,141       1,756
longest iteration at (8, 4, 10)          6,369      11,665      10,664
====================================  ========  ==========  ==========

The longest iteration of the other solves of the test at commit 55430a2
is 7,859 cycles at (5, 3, 7), 4,119 at (2, 1, 3) and (3, 2, 3) and 2,249
at (1, 1, 1), against 1,736 for the first program at (1, 1, 1), because
every loop runs N + 1 bodies of the full-size II.

3. Added cycles by cause
========================

==========================================  =======  ==========  ==========
Cause                                       Budget   Attempt 11  Attempt 12
==========================================  =======  ==========  ==========
packing: elements that issue alone              150       4,327       3,435
one timetable a stage: fill and drain           200       1,026         935
pivot, round trips and port conflicts       80 + 41         588         570
(body waits)
phase changes and code outside the loops         80         302         302
centring                                         60          77          77
==========================================  =======  ==========  ==========

Loads that issue alone fell from 2,019 to 1,127: by 652 in the vector
phases, most of them onto streams, and by 240 in the factor sweep, where
more of them ride on hosts of their own counts. The 2,200 pass elements are unchanged: a pass cannot ride on an
element that sends a command sum, and a store rides only where its
passing PE's B port is free. The factor sweep's 1,556 elements alone are
bound by its register-file words rather than by hosts, since a stream
that frees issue slots lengthens the lives of the words it fills.

4. Outcome
==========

The longest iteration takes 10,664 cycles after the further round, over
7,000 and over the 7,700 at which the RTL would still go ahead. By the
rule that this round follows, the work ends at the model: no RTL, clock
gating, trial layout or RTL freeze of the correction solve is made, and
release 1.1 (commit 0db75f3) stays the released design. The iteration
stays listed in ``signoff/pending``.

Even if every element that now issues alone rode on another, the
iteration would take about 7,200 cycles (10,664 less 3,435), and the fill
and drain of bodies that short would still add about one body a loop. The
instruction-set limits that keep the elements alone are recorded in the
design review (DR-80 to DR-83). Two of the fixes they suggest, a pass
path beside the command's sums and more register-file words, were then
tried as what-ifs of the simulator and give at best 10,587 cycles (run
record what_if_pass_path_and_words).

5. Not checked
==============

* The body waits are not split into pivot, round trip and port conflict.
* Store streams, a setup table with several streams held at once and a
  capture address per macro were not tried.
* Only the solves of ``model/test_program2_solve.py`` ran. No RTL exists,
  so every figure is the simulator's.
