.. ===========================================================================
.. ipm_tile_route_3.rst
.. Tile without drive-0 cells, whole sign-off
.. ===========================================================================

======================================
Tile route 3: no drive-0 cells
======================================

1. Cause
========

The whole sign-off run of the tile-route-2 layout (its first on that
layout) passed every layout check but drc, which found two npc.2 markers:

.. code-block:: text

   fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged
   if less than : 0.27um' at (500.86, 55.96) in ipm_tile, (389.24, 69.10)

Both lie where an and2_0 abuts an o21ai_0 or a nand2_2. The kit's cells
carry a nitride poly cut across their full width, on a band that for most
cells spans y = 0.975 um to 1.345 um. The drive-0 cells (and2_0, o21ai_0,
a21boi_0, a2111oi_0, o311ai_0, or2_0, einvn_0) place theirs on other bands,
so some abutments leave a step narrower than the rule allows.

2. Change
=========

Synthesis and every layout step of both levels leave the drive-0 cells out
(commit 39d1806). Nothing else changed.

==========================  ================  ================
Figure                      tile-route-2      tile-route-3
==========================  ================  ================
Cells after synthesis       22,485            22,196
Cell area after synthesis   235,008 um2       234,624 um2
Outline at 52%              672.48 x 716.44   671.94 x 715.86
Placed cells                25,387            25,247
Setup slack, func, ss       +0.674 ns         +0.381 ns
Hold slack, ff              +0.093 ns         +0.116 ns
Clock insertion, ss, mean   2.575 ns          2.518 ns
npc.2 markers               2                 0
==========================  ================  ================

The tile-route-2 slack figures are from the flow's own routed reports, the
tile-route-3 ones from the whole sign-off run (the flow read +0.423 ns).

3. Whole sign-off
=================

``make signoff-tile`` ran the whole check set on tile-route-3 in 22 minutes.
Every layout, timing and logic check passed: drc, lvs, antenna, routing,
grid, placement, slack (setup +0.381 ns at ss_100C_1v60, hold +0.116 ns at
ff_n40C_1v95), electrical, clocks (latency 5.663 ns, skew 0.178 ns at ss),
equiv, rtl, structure and crossings. Coverage reached 97.28% of lines and
96.10% of branches, power read 15.09 mW on the workload and the static
drop 0.007%.

The verdict was FAIL, because the coverage, gate-simulation, power and drop
rows of the pending list described the older runs and now failed as
passing rows, and because 23 of 30 mutants were caught (76.7%, at least
85%). The control draw passed with 17 of 20. The survivors are floating-point
corner cases and read arms of the register file that the top-level bench
does not reach inside the tile. The record check had no row to compare.

4. Recorded whole run
=====================

The tile's own bench then joined the sign-off as an extra bench (commit
970b47d), and the answered rows left the pending list. ``make signoff-tile
SIGNOFF_FLAGS=--record`` ran the whole check set again on the same layout
in 21 minutes and ended ``SIGNOFF PASS ipm_tile: 27 passed``. Its figures
are in runs/signoff.csv.

==============================  ====================
Figure                          Recorded run
==============================  ====================
Setup slack, func, ss           +0.381 ns
Hold slack, ff                  +0.116 ns
Clock latency, skew (ss)        5.663 ns, 0.178 ns
Lines and branches covered      100%, 100%
Mutants caught, all, control    30 of 30, 18 of 20
Power on the workload           15.09 mW
Static IR drop                  0.007%
==============================  ====================

Coverage counts both benches here; the top-level bench alone reaches
97.28% of the tile's lines and 96.10% of its branches.
