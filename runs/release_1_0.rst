.. ===========================================================================
.. release_1_0.rst
.. Release 1.0 from a clean checkout
.. ===========================================================================

=====================================
Release 1.0: both levels from scratch
=====================================

1. Run
======

Run release-1.0 built both levels of commit 84963ca from a clean clone with
an empty build folder and the default thread count, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views

``make signoff`` synthesized both levels, ran both layouts to GDS with
their ECO stages, ran the whole sign-off of the tile and then of the top,
and then the project's own checks. It took 37 minutes, the views 18 seconds
more. Every step passed, and the recorded figures are those now in
``runs/signoff.csv``. Its slacks equal those of run tile-route-3 and trial
top-route-4d, since no input of a layout stage changed after commit
a7fbdc9.

The same commands had run once before on commit dfe29ac (run release-rc1).
The bench then gained the restart case of DR-20 and a faster tie-off of the
scan inputs, and the four-state check the reset-order check of DR-24, so
the release was run again. Every figure of the two runs is equal but the
bench time (46 s in release-rc1) and the check durations.

.. code-block:: text

   SIGNOFF PASS ipm_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ipm_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   make signoff: every step passed

The one open check is the iteration goal, listed in ``signoff/pending``
(20,766 cycles against 7,000). The top is therefore not signed off.

2. Sign-off figures
===================

The figures of both whole sign-off runs are listed below, beside those of
the last recorded top run (top-route-2, commit 43e879a).

===============================  ===========  ===========  ===========
Figure                           ipm_tile     ipm_top      top-route-2
===============================  ===========  ===========  ===========
Cells after synthesis            22,196       37,186       38,476
Cells as placed                  25,247       61,022       63,431
Standard-cell area               298,452 um2  515,778 um2  522,352 um2
Setup slack, func, ss            +0.381 ns    +0.617 ns    +0.854 ns
Hold slack, func, ff             +0.116 ns    +0.093 ns    +0.105 ns
Setup slack, shift, ss           +22.364 ns   +9.394 ns    n/a
Hold slack, shift, ff            +0.116 ns    +0.098 ns    n/a
Clock latency, mean, ss          5.663 ns     5.519 ns     5.584 ns
Clock skew, ss                   0.178 ns     0.412 ns     0.343 ns
Port skew, ss                    0.081 ns     0.117 ns     n/a
DRC and router violations        0            0            0
Static IR drop                   0.007%       0.686%       0.685%
Power on the workload            15.61 mW     195.54 mW    191.29 mW
Line and branch coverage         100%, 100%   98.43%,      98.46%,
                                              97.59%       97.75%
Mutants caught, all and control  100%, 90%    86.7%, 90%   90%, 85%
Longest iteration                20,766       20,766       23,896
===============================  ===========  ===========  ===========

The top's power includes 138.2 mW in the SRAMs, whose Liberty view is typical
only, and each tile at the 15.61 mW of its own run. The tile's coverage and
mutant figures count its own command-port testbench with the top-level
testbench. The top-level testbench alone gives the tile 97.3% of lines,
96.1% of branches and 73.3% (all) and 85% (control) of mutants, which is
what a run with the release bars would count. The top's bench runs took
41 s in all, against the 40 s that the sign-off asks for.

3. Flat timing per tile
=======================

``make flat-timing-ipm_top`` timed both levels flat with the sign-off
parasitics of each. The worst slack of the paths that end on each tile's
registers and of the paths through its pins is listed below, in ns.

========================  ========  ========  ========  ========
Check                     u_tile0   u_tile1   u_tile2   u_tile3
========================  ========  ========  ========  ========
setup, func, ss, regs     +0.378    +0.378    +0.378    +0.378
setup, func, ss, pins     +1.902    +2.206    +2.209    +2.183
hold, func, ff, regs      +0.127    +0.127    +0.127    +0.127
hold, func, ff, pins      +0.385    +0.379    +0.380    +0.377
hold, shift, ff, regs     +0.127    +0.127    +0.127    +0.127
hold, shift, ff, pins     +0.385    +0.379    +0.380    +0.377
setup, shift, ss, pins    +34.702   +35.006   +35.009   +34.983
========================  ========  ========  ========  ========

Over the whole die the flat run gave +0.378 ns of setup and +0.093 ns of
hold in func, and +9.394 ns and +0.098 ns in shift.

4. Clock report
===============

``make clock-report-ipm_top`` gave the following at each corner, in ns
from the ``clk`` pin. The tile's own tree is counted from its clock pin.

==================================  ===============  ===============
Point                               ss_100C_1v60     ff_n40C_1v95
==================================  ===============  ===============
Tile clock pins                     3.077 to 3.095   1.158 to 1.164
Tile tree, pin to registers         2.350 to 2.529   0.839 to 0.914
Any register or SRAM clock pin      5.371 to 5.782   1.985 to 2.154
Mean over the 28,291 sinks          5.517            2.039
Skew                                0.411            0.169
SRAM clock pin against its capture  -0.056 to 0.056  -0.026 to 0.020
==================================  ===============  ===============

Insertion stays within 6.0 ns and skew within 0.7 ns at both corners. The
whole report of both corners is kept in ``release_1_0_clock_report.txt``
beside this record, and the check lines and verdicts of both sign-off runs
with the flat timing in ``release_1_0_signoff.txt``. The
tile clock pins lie within the plan's 3.0 ns +-0.1 ns at ss in all four
placements.

5. Own checks
=============

The project's own checks in ``make signoff`` gave:

=========================  ==================================================
Check                      Result
=========================  ==================================================
hold buffers, tile         73 cells, 300 um2, 0.26% of cell area (limit 8%)
hold buffers, top          344 cells, 1,993 um2, 0.57% of cell area
floorplan, tile            52.07% start utilization, 177 pins north
floorplan, top             46.00% start utilization, tile channels 39.69 um,
                           252 pins in order, clk 0.1 um from the centre
scan shift, tile and top   3 and 16 chains shifted end to end, 0 mismatches,
                           28,514 scan flops at the top
four-state reset           FOURSTATE PASS
register count             every tile has the same counts
routed pins                pass
=========================  ==================================================

6. Views
========

``make views`` wrote to ``build/ipm_tile/views`` and ``build/ipm_top/views``
the GDS (47.5 MB and 176.6 MB), LEF, Liberty at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95 (each corner in a session of its own), the netlists with
and without supply pins, SPEF at the three corners and the SDC of both
modes. The images in ``doc/images`` were drawn from the layouts of
release-rc1, whose figures equal this run's.

7. Open and unchecked
=====================

* The iteration takes 20,766 cycles against 7,000 (goal open, listed).
* The top's bench runs take 41 s together against 40 s (a miss).
* A START again without a new load is checked after a HALT, but not after
  ``rst_n`` in mid-solve (DR-20).
* With the release bars, the tile's mutant figure would come from the
  top-level testbench alone (73.3% against 85%). No run with those bars was
  made, since the top's goal is open.
* DRC density was not checked, and every path through an SRAM is timed on
  the macro's typical view, so those slacks are estimates.
* Power leaves out glitches, since the activity comes from a run without
  cell delays.
