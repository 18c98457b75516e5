.. ===========================================================================
.. release_1_4.rst
.. Release 1.4 from a clean checkout
.. ===========================================================================

=====================================
Release 1.4: both levels from scratch
=====================================

1. Run
======

Run release-1.4 built both levels of commit acb9776 from a clean clone with
an empty build folder and the default thread count, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views
   make sram-slew-ipm_top

Against release 1.3 (commit dc46963), four faults of the RTL and program
are mended (design review DR-91 to DR-94): the report gate keeps the end
flag to the end of its handshake, the clk half of the crossings takes
``presetn`` on clk edges, the slack floor follows each bound, and the
SRAM check of the simulation covers only the program's accesses. The
tile's RTL and flow are unchanged. The top was laid out again from its new
netlist, with the ECO's route adjustments and the scan tail rule of record
ipm_top_route_14. The bench gains the end word sweep, the spare-word beats
and ``scaled_box``, and ``make signoff`` the host window check.
``make signoff`` took about 66 minutes, with a CI run of the same
changes beside it for part of the time. Every step passed.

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
release 1.3. Power is on the workload at tt_025C_1v80.

===============================  ==================  ==================
Figure                           release-1.3         release-1.4
===============================  ==================  ==================
Tile setup slack, ss             +0.815 ns           +0.815 ns
Tile hold slack, ff              +0.078 ns           +0.078 ns
Tile shift setup, ss             +19.305 ns          +19.305 ns
Top setup slack, ss              +0.729 ns           +0.288 ns
Top hold slack, ff               +0.085 ns           +0.081 ns
Top shift setup, ss              +5.238 ns           +2.217 ns (scan_en)
Top shift hold, ss and ff        +0.341, +0.085 ns   +0.360, +0.092 ns
Tile die area                    481,015 um2         481,015 um2
Top die area                     8,911,947 um2       8,911,947 um2
Tile cells as placed             25,200              25,200
Top cells as placed              44,345              43,538
Top cell area                    391,981 um2         386,089 um2
Tile power                       10.30 mW            10.30 mW
Top power                        135.71 mW           135.65 mW
Static IR drop, tile and top     0.008%, 0.632%      0.008%, 0.629%
Top coverage, lines, branches    98.44%, 97.80%      98.53%, 97.83%
Top mutants, all and control     80%, 100%           76.7%, 100%
Tile mutants, all and control    100%, 85%           100%, 85%
Tile mutants, top bench alone    86.7%, 85%          86.7%, 85%
Top clock slew at tt             99 ps               109 ps (limit 150)
Worst SRAM input slew, ss        0.1117 ns           0.1122 ns (limit 0.15)
Bench runs inside top sign-off   37.6 s              35.5 s (guideline 40)
===============================  ==================  ==================

The worst setup path of the top is now the 12 ns bound from ``rst_n`` to
the test-mode bypass of a reset synchronizer, through the repair buffers
of the ``rst_n`` net (+0.288 ns), and the worst shift setup is ``scan_en``
into a sequencer flop (+2.217 ns against +5.238 ns). Both meet their
limits; neither was traced further. The mutant draw changed with the RTL:
the seven survivors are the six of release 1.3 and the inverted test-mode
bypass of the clk half's new link reset (``rtl/ipm_reset_cross.sv``).
The whole design holds 4 x 25,200 + 43,538 = 144,338 standard cells as
placed.

3. Own checks
=============

Every own step of ``make signoff`` passed but the targets run, which is a
listed miss on the iteration figure alone. The figures are listed below.

============================================  =========================================
Check                                         Result
============================================  =========================================
flat timing, func, ss setup                   +0.260 ns worst, each tile +0.815 ns at
                                              its registers, +1.113 to +2.404 ns
                                              through its pins
flat timing, func, ff hold                    +0.080 ns worst, each tile +0.100 ns at
                                              its registers, +0.323 to +0.405 ns
                                              through its pins
flat timing, shift, ss setup                  +2.190 ns worst
flat timing, shift, hold                      +0.359 ns (ss), +0.092 ns (ff)
clock report, ss                              insertion 4.985 to 5.628 ns, skew 0.643 ns
clock report, ff                              insertion 1.852 to 2.073 ns, skew 0.221 ns
tile clock pins, ss                           2.950 to 3.019 ns (budget 3.0 ns +-0.1)
tile clock pins, ff                           1.115 to 1.138 ns
hold buffers, tile and top                    0.17% and 1.62% of cell area (limit 8%)
starting utilization, tile and top            52.64% and 45.59% (targets 52% and 46%)
scan-shift simulation, tile and top           3 and 16 chains, 28,398 scan flops, passed
host window check                             12 points, each command run once, no change inside the window
four-state check, register count, pin order   passed
============================================  =========================================

The skew of the whole ``clk`` domain rose from 0.574 ns to 0.643 ns
against its 0.7 ns limit. The clock-gate checks of the routed checks are
+2.882 ns setup and +0.393 ns hold at the tile and +2.235 ns and
+0.436 ns at the top, on the flow's own extraction.

4. Open and unchecked
=====================

* The iteration takes 20,766 cycles against 7,000 (goal open, listed).
* The top's mutant check catches 23 of 30 against 85% (listed). Six
  survivors are answered by proofs and reading in the verification
  chapter (section 8.6), not by tests; the seventh is new with the RTL.
  A later bench step (commit 496c474) catches it: 24 of 30 in the CI run
  of commit 84d7e5d.
* DR-95 and DR-96 are open, without tests.
* The SRAM's 0.04 ns input limit is waived for 0.15 ns (physical section
  9.13); the macro is characterized only up to 0.04 ns.
* The old and new tile were not proved equal, and the trial's gate-level
  power window was not repeated on the routed tile.
* Every path through an SRAM is timed on the macro's typical view with a
  derate, so those slacks are estimates. Power leaves out glitches.
* The excerpt of the console output is ``runs/release_1_4_signoff.txt``.

5. Rebuilding
=============

Release 1.4 is commit acb9776. It is rebuilt from a clean clone with an
empty build folder and the default thread count by the commands below.

.. code-block:: text

   git clone REPOSITORY ermenek && cd ermenek
   git checkout acb9776
   make signoff SIGNOFF_FLAGS=--record
   make views
   make sram-slew-ipm_top
