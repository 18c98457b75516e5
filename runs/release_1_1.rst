.. ===========================================================================
.. release_1_1.rst
.. Release 1.1 from a clean checkout
.. ===========================================================================

=====================================
Release 1.1: both levels from scratch
=====================================

1. Run
======

Run release-1.1 built both levels of commit 0db75f3 from a clean clone with
an empty build folder and the default thread count, with

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make views

Against release-1.0 (commit 84963ca), no RTL, constraint or layout script
changed. The bench and its cases changed (shorter runs, the load-image
check of the targets run, the restarts after ``rst_n`` in mid-solve of
DR-20 and the case ``fma_corners``), the tile's sign-off runs the sizes run
of the top-level bench as well as the workload, both sign-offs run the
kit's metal density deck, and ``make signoff`` runs the targets run as its
last step. ``make signoff`` took 71 minutes, of which about 25 went to the
targets run's own build of the bench, and the views 25 seconds more. Every
step passed.

.. code-block:: text

   SIGNOFF PASS ipm_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ipm_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   LISTED MISS bench-targets: failed with status 1, as signoff/pending says
   make signoff: every step passed

The one open check is the iteration goal, listed in ``signoff/pending``
(20,766 cycles against 7,000), and the targets run fails on the same
figure alone. The top is therefore not signed off. A run of the same
commit one step earlier (release-rc2, commit b3497b9, before the bench
changes) also ended with every step passed.

2. Sign-off figures
===================

The layout is that of release-1.0, and every cell, slack, clock, skew,
routing and DRC figure of the two runs is equal. The figures that changed
are listed below.

===============================  ==============  ==============
Figure                           release-1.0     release-1.1
===============================  ==============  ==============
Tile power on the workload       15.61 mW        15.42 mW
Top power on the workload        195.54 mW       194.12 mW
Top power in the SRAMs           138.2 mW        137.4 mW
Static IR drop, top              0.686%          0.685%
Top mutants, all and control     86.7%, 90%      86.7%, 90%
Tile mutants, top bench alone    73.3%, 85%      86.7%, 85%
Top bench runs together          41 s            42 s
===============================  ==============  ==============

The workload is shorter (full_a converges at TOL 0.5 in three iterations),
so the power figures average over 1.93 ms of simulated time. The tile's
coverage is 100% of lines and branches with both benches, and 97.3% and
96.1% with the top-level bench alone, as in release-1.0. The top's
coverage is 98.43% of lines and 97.59% of branches. At the top, the
sign-off set aside 12 mutants of the first draw by its own rule and drew
others in their place. The survivors at both levels are those of
release-1.0, and the reasons of the verification chapter (section 8.6)
still hold for each.

The bench note of 42 s was measured inside the whole sign-off, with other
checks running beside the bench. The same bench, run alone on the clean
clone afterwards (``signoff run signoff/ipm_top.toml -j 4 --only
lock,design,bench``), passed 16 of 16 items, printed no note, and its
twelve runs took 34.0 s together (workload 7.7 s). A second whole sign-off
of the top on the same clone (``-j 8``, the same command as in ``make
signoff``), started on a quiet machine and stopped once its bench check had
passed, printed no note either, and its runs took 30.1 s together. The
release run's bench had shared the machine with two single-thread model
runs besides the sign-off's own checks.

3. Release bars at the tile
===========================

After the release run, the tile's sign-off ran once more on the same
clone with the release bars (``signoff run signoff/ipm_tile.toml
--release``), which count the top-level bench alone for coverage and
mutants. It ended SIGNOFF PASS with 27 checks passed, the record check
among them. The top-level bench alone caught 26 of 30 and 17 of 20 of the
tile's mutants (86.7% against 85%, and 85% against 70%), and reached 97.3%
of its lines and 96.1% of its branches. Its survivors are the four of the
first draw and the control mutant that the verification chapter (section
8.6) shows the program cannot make visible at the ports (the register-file
read arm, the lane's error with ``done`` held, the MIN identity, the CMIN
sign test and the write with ``valid`` held), and the two register-file
clock gates that survive with both benches too. No run with the release bars was made at the top, since
its goal is open.

4. Timing, clock and own checks
===============================

Flat timing per tile, the clock report and every own check gave the
figures of release-1.0 (record release_1_0, sections 3 to 5), line for
line in the clock report. The density deck passed at both levels: it
bounds each metal from above over the whole die, and has no minimum and no
windows.

5. Open and unchecked
=====================

* The iteration takes 20,766 cycles against 7,000 (goal open, listed).
  The datapath attempts in the model reached 11,952 cycles at best (run
  record iteration attempt 7).
* The bench runs took 42 s inside the release run's whole sign-off,
  against 40 s, and 30.1 s inside a second one on a quiet machine, so the
  figure depends on the machine's load.
* Every path through an SRAM is timed on the macro's typical view with a
  derate, so those slacks are estimates.
* Power leaves out glitches, since the activity comes from a run without
  cell delays.
* No run with the release bars was made at the top, since its goal is
  open. The tile passes them (section 3).

6. Rebuilding
=============

Release 1.1 is commit 0db75f3. It is rebuilt from a clean clone with an
empty build folder and the default thread count by the commands below. Any
later commit gives a design that differs from release 1.1 in its documents
and checks at least, so a figure of this record holds only at that commit.

.. code-block:: text

   git clone REPOSITORY ermenek && cd ermenek
   git checkout 0db75f3
   make signoff SIGNOFF_FLAGS=--record
   make views
