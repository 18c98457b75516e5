.. ===========================================================================
.. release_1_2.rst
.. Release 1.2 from a clean checkout
.. ===========================================================================

=====================================
Release 1.2: both levels from scratch
=====================================

1. Run
======

Run release-1.2 built both levels of commit 1430466 from a clean clone with
an empty build folder and the default thread count, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views

Against release 1.1 (commit 0db75f3), every held register group is gated
(record clock_gating_2), the tile has a copy of its read addresses for each
lane (record tile_gating_path), the sequencer reads its ROM from the
program counter (record sequencer_gating), both levels are laid out on the
outlines frozen with the RTL at 765b698, only the SRAM inputs are held to
0.5 ns of slew, and the top's design rules are repaired once on its
finished placement (record top_placement_cells). The bench and its cases
are those of release 1.1. ``make signoff`` took 58 minutes and the views
19 seconds more. Every step passed.

.. code-block:: text

   SIGNOFF PASS ipm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN ipm_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record
   LISTED MISS bench-targets: failed with status 1, as signoff/pending says
   make signoff: every step passed

The top is not signed off. Two checks are open, both listed in
``signoff/pending``: the iteration goal (20,766 cycles against 7,000) and
the mutant bar (23 of 30, 76.7%, against 85%). Every other check of both
sign-offs passed, the die-area goals of both levels among them.

2. Sign-off figures
===================

The figures below are from the two whole sign-offs, beside those of
release 1.1. Power is on the workload at tt_025C_1v80.

===============================  ==============  ==============
Figure                           release-1.1     release-1.2
===============================  ==============  ==============
Tile setup slack, ss             +0.381 ns       +0.815 ns
Tile hold slack, ff              +0.116 ns       +0.078 ns
Top setup slack, ss              +0.617 ns       +0.900 ns
Top hold slack, ff               +0.093 ns       +0.096 ns
Tile die area                    481,011 um2     481,015 um2 (goal 481,100)
Top die area                     8,911,947 um2   8,911,947 um2 (goal 8,912,000)
Tile cells as placed             25,247          25,200
Top cells as placed              61,022          43,688
Top cell area                    515,778 um2     389,779 um2
Tile power                       15.42 mW        10.30 mW
Top power                        194.12 mW       135.48 mW
Top power in the SRAMs           137.4 mW        116.93 mW
Static IR drop, tile and top     0.007%, 0.685%  0.008%, 0.632%
Top coverage, lines, branches    98.43%, 97.59%  98.44%, 97.56%
Top mutants, all and control     86.7%, 90%      76.7%, 100%
Tile mutants, all and control    100%, 90%       100%, 85%
Tile mutants, top bench alone    86.7%, 85%      86.7%, 85%
Top clock slew at tt             not recorded    108 ps (limit 150)
===============================  ==============  ==============

The sign-off's electrical check passed at every corner in both modes. At
the top the worst slew is 0.3745 ns at an SRAM address pin against the
copy's 0.5 ns, and no port meets logic without a buffer. The whole design
holds 4 x 25,200 + 43,688 = 144,488 standard cells as placed, against
162,010 in release 1.0.

3. Own checks
=============

Every own step of ``make signoff`` passed but the targets run, which is a
listed miss on the iteration figure alone. The figures are listed below.

============================================  =========================================
Check                                         Result
============================================  =========================================
flat timing, func, ss setup                   +0.815 ns worst, each tile +0.815 ns at
                                              its registers, +1.937 to +2.354 ns
                                              through its pins
flat timing, func, ff hold                    +0.096 ns worst, each tile +0.100 ns at
                                              its registers, +0.339 to +0.369 ns
                                              through its pins
flat timing, shift                            +8.968 ns setup, +0.096 ns hold
clock report, ss                              insertion 5.139 to 5.705 ns, skew 0.566 ns
clock report, ff                              insertion 1.927 to 2.117 ns, skew 0.190 ns
tile clock pins, ss                           3.191 to 3.201 ns (plan 3.0 ns +-0.1, miss)
hold buffers, tile and top                    0.17% and 1.83% of cell area (limit 8%)
starting utilization, tile and top            52.64% and 45.58% (targets 52% and 46%)
scan-shift simulation, tile and top           3 and 16 chains, passed
four-state check, register count, pin order   passed
============================================  =========================================

The clock-gate checks of the routed checks are +2.882 ns setup and
+0.393 ns hold at the tile (144 gates) and +1.770 ns and +0.425 ns at the
top (76 gates).

4. Open and unchecked
=====================

* The iteration takes 20,766 cycles against 7,000 (goal open, listed).
* The top's mutant check catches 23 of 30 against 85% (listed). Its seven
  survivors are answered by proofs and reading in the verification
  chapter (section 8.6), not by cases.
* The tile clock pins lie 0.101 ns past their plan on the sign-off's
  extraction (record clock_gating_2, section 2).
* The old and new tile were not proved equal, and the trial's gate-level
  power window was not repeated on the routed tile.
* Every path through an SRAM is timed on the macro's typical view with a
  derate, so those slacks are estimates. Power leaves out glitches.
* The excerpt of the console output is ``runs/release_1_2_signoff.txt``.

5. Rebuilding
=============

Release 1.2 is commit 1430466. It is rebuilt from a clean clone with an
empty build folder and the default thread count by the commands below.

.. code-block:: text

   git clone REPOSITORY ermenek && cd ermenek
   git checkout 1430466
   make signoff SIGNOFF_FLAGS=--record
   make views
