.. ===========================================================================
.. release_1_3.rst
.. Release 1.3 from a clean checkout
.. ===========================================================================

=====================================
Release 1.3: both levels from scratch
=====================================

1. Run
======

Run release-1.3 built both levels of commit dc46963 from a clean clone with
an empty build folder and the default thread count, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views
   make sram-slew-ipm_top

Against release 1.2 (commit 1430466), the RTL is unchanged (the freeze of
commit 7796766 stands). The top's four-way clock split gives each arm and
each tile its own drive-16 buffer, repeated at most 500 um apart; every
SRAM input is held to 0.15 ns, with a buf_4 driver at each switching
input's pin edge; ``scan_en`` is timed in shift at both levels and into
the tiles through their views; and the bench has a test-mode step in its
reset_apb runs (records ipm_top_route_13 and top_bench_mutants).
``make signoff`` took 68 minutes, with a CI run of the same changes
beside it for the first half, and the views a minute more. Every step
passed.

.. code-block:: text

   SIGNOFF PASS ipm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN ipm_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, rebuilt, faults, record
   LISTED MISS bench-targets: failed with status 1, as signoff/pending says
   make signoff: every step passed

The top is not signed off. Two checks are open, both listed in
``signoff/pending``: the iteration goal (20,766 cycles against 7,000) and
the mutant bar (24 of 30, 80%, against 85%). Every other check of both
sign-offs passed, the die-area goals of both levels among them.

2. Sign-off figures
===================

The figures below are from the two whole sign-offs, beside those of
release 1.2. Power is on the workload at tt_025C_1v80.

===============================  ==============  ==================
Figure                           release-1.2     release-1.3
===============================  ==============  ==================
Tile setup slack, ss             +0.815 ns       +0.815 ns
Tile hold slack, ff              +0.078 ns       +0.078 ns
Tile shift setup, ss             +21.857 ns      +19.305 ns (scan_en)
Top setup slack, ss              +0.900 ns       +0.729 ns
Top hold slack, ff               +0.096 ns       +0.085 ns
Top shift setup, ss              +8.968 ns       +5.238 ns (scan_en)
Top shift hold, ss and ff        +0.363, +0.096  +0.341, +0.085 ns
Tile die area                    481,015 um2     481,015 um2 (goal 481,100)
Top die area                     8,911,947 um2   8,911,947 um2 (goal 8,912,000)
Tile cells as placed             25,200          25,200
Top cells as placed              43,688          44,345
Top cell area                    389,779 um2     391,981 um2
Tile power                       10.30 mW        10.30 mW
Top power                        135.48 mW       135.71 mW
Static IR drop, tile and top     0.008%, 0.632%  0.008%, 0.632%
Top coverage, lines, branches    98.44%, 97.56%  98.44%, 97.80%
Top mutants, all and control     76.7%, 100%     80%, 100%
Tile mutants, all and control    100%, 85%       100%, 85%
Tile mutants, top bench alone    86.7%, 85%      86.7%, 85%
Top clock slew at tt             108 ps          99 ps (limit 150)
Worst SRAM input slew, ss        0.3745 ns       0.1117 ns (limit 0.15)
Bench runs inside top sign-off   32.0 s          37.6 s (guideline 40)
===============================  ==============  ==================

The sign-off's electrical check passed at every corner in both modes. At
the top the worst slew is 0.1117 ns at ``u_ram_dyn1`` din0[16] against
the run-time Liberty's 0.15 ns. ``make sram-slew-ipm_top`` on the same
parasitics gives the worst SRAM input slew as 0.112 ns at ss, 0.072 ns at
tt and 0.053 ns at ff. The shift figures of release 1.2 held ``scan_en``
constant; from this release the worst shift setup at both levels is a
path from ``scan_en`` into an SCE pin. The whole design holds
4 x 25,200 + 44,345 = 145,145 standard cells as placed.

3. Own checks
=============

Every own step of ``make signoff`` passed but the targets run, which is a
listed miss on the iteration figure alone. The figures are listed below.

============================================  =========================================
Check                                         Result
============================================  =========================================
flat timing, func, ss setup                   +0.727 ns worst, each tile +0.815 ns at
                                              its registers, +1.402 to +2.321 ns
                                              through its pins
flat timing, func, ff hold                    +0.085 ns worst, each tile +0.100 ns at
                                              its registers, +0.337 to +0.416 ns
                                              through its pins
flat timing, shift, ss setup                  +3.631 ns worst, on ``scan_en`` into
                                              u_tile3
flat timing, shift, hold                      +0.341 ns (ss), +0.085 ns (ff)
clock report, ss                              insertion 5.024 to 5.598 ns, skew 0.574 ns
clock report, ff                              insertion 1.887 to 2.079 ns, skew 0.192 ns
tile clock pins, ss                           2.922 to 2.968 ns (budget 3.0 ns +-0.1)
tile clock pins, ff                           1.108 to 1.121 ns
hold buffers, tile and top                    0.17% and 1.99% of cell area (limit 8%)
starting utilization, tile and top            52.64% and 45.58% (targets 52% and 46%)
scan-shift simulation, tile and top           3 and 16 chains, passed
four-state check, register count, pin order   passed
============================================  =========================================

At ss ``u_tile0`` comes first and ``u_tile2`` last, 0.046 ns apart, each
0.022 ns to 0.068 ns above the budget's lower edge. The clock-gate checks
of the routed checks are +2.882 ns setup and +0.393 ns hold at the tile
(144 gates) and +1.601 ns and +0.462 ns at the top (76 gates), on the
flow's own extraction.

4. Open and unchecked
=====================

* The iteration takes 20,766 cycles against 7,000 (goal open, listed).
* The top's mutant check catches 24 of 30 against 85% (listed). Its six
  survivors are answered by proofs and reading in the verification
  chapter (section 8.6), not by tests.
* The SRAM's 0.04 ns input limit is waived for 0.15 ns (physical section
  9.13); the macro is characterized only up to 0.04 ns.
* The old and new tile were not proved equal, and the trial's gate-level
  power window was not repeated on the routed tile.
* Every path through an SRAM is timed on the macro's typical view with a
  derate, so those slacks are estimates. Power leaves out glitches.
* The excerpt of the console output is ``runs/release_1_3_signoff.txt``.

5. Rebuilding
=============

Release 1.3 is commit dc46963. It is rebuilt from a clean clone with an
empty build folder and the default thread count by the commands below.

.. code-block:: text

   git clone REPOSITORY ermenek && cd ermenek
   git checkout dc46963
   make signoff SIGNOFF_FLAGS=--record
   make views
   make sram-slew-ipm_top
