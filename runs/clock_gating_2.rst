.. ===========================================================================
.. clock_gating_2.rst
.. Clock gating of every held register group, laid out
.. ===========================================================================

=============================================================
Clock gating 2: every held register group gated, both levels
=============================================================

1. Change
=========

Commit 5b39e74 applies the trial of record clock_gating_1: every register
group that holds its value on idle cycles takes its clock from one
``ipm_clock_gate``, with the enable from its load condition, valid bit or
issue pipeline and the test enable from ``scan_en``. A gated group that
takes a reset has its gate held open while that reset is asserted. The
trial's two open causes were then found and fixed at their cause:

* The sequencer's 1,046 added cells came from one timing path, a CHECK
  element's compare deciding an ITER in the same cycle, whose address ran
  through the whole program ROM into the 205-flop instruction register.
  Synthesis sized the ROM up to chase it. Commit 7796766 reads the ROM from
  the program counter, which always holds the address of the word being
  expanded, and drops the instruction register (record
  sequencer_gating). The sequencer went from 8,754 cells and 74,572 um2
  (release 1.1) to 7,446 cells and 58,789 um2.
* The tile's placed setup slack fell from +0.784 ns to +0.242 ns because the
  placer put the shared command register of both lanes' read decode inside
  lane 1's half, 200 um from lane 0's register file. The logic was the
  same. Commit a764b26 gives each lane its own copy of the read addresses
  and operand selects behind the same gate (+22 flops, +2,612 um2), and the
  placed slack came back to +0.776 ns (record tile_gating_path).

The ungated registers, their flop counts and reasons, and the gates and
gated flops by unit before and after, are tabled in the physical chapter
(sections 9.9.1 and 9.11). Counting every tile, 27,022 of 28,397 flops
(95.2%) are gated, against 57.5% in release 1.1.

2. Clock tree through the gates
===============================

The top's register tree had been built on a list of nets, which gives a
net behind a gate no tree and balances none. With the trial's netlist the
top's clock stage stopped (design review DR-86), and with that mended the
registers spanned 4.466 ns to 7.011 ns at ss on the placement estimate.
Commit 491b585 builds the tree from the ``clk`` port with the tiles and
SRAMs off it, so that the tree builder follows all the gates and balances
their trees, and then moves its root onto the branch off the trunk. A
branch that comes late moves up the trunk, and a gate whose registers come
late moves up the tree (none did in the final layout). An SRAM whose
capture registers lie behind a gate is clocked from the net at the gate's
clock pin, never from behind the gate, through a buffer beside the gate
and one beside the macro, padded to the captures. Commit 8187992 gives the
tile pins drive-16 buffers, since with drive 8 the flow's extraction put
them at 3.084 to 3.120 ns (run top-route-9).

The clock report of run release-1.2 (commit 1430466), which times both
levels flat on the sign-off's parasitics, is given below. The gated
registers are counted with the free ones.

========================================  ==================  ==================
Point                                     ss_100C_1v60        ff_n40C_1v95
========================================  ==================  ==================
tile clock pins                           3.191 to 3.201 ns   1.190 to 1.191 ns
tile registers, mean of each tile         5.507 to 5.519 ns   not listed
top register groups, mean of each         5.275 to 5.524 ns   not listed
insertion, whole ``clk`` domain           5.139 to 5.705 ns   1.927 to 2.117 ns
skew, whole ``clk`` domain                0.566 ns            0.190 ns
SRAM clock pin against its captures       -0.135 to 0.215 ns  -0.051 to 0.094 ns
========================================  ==================  ==================

3. Clock-gate checks
====================

The routed check of each level gives the worst slack of the gates'
enables against the gates' clocks, setup at ss and hold at ff, on the
flow's extraction of the layouts of run release-1.2. The sign-off's
timing of the same layouts, which includes these checks, passed at both
levels.

=========  ================  ================  =====
Level      Setup, ss (ns)    Hold, ff (ns)     Gates
=========  ================  ================  =====
ipm_tile   +2.882            +0.393            144
ipm_top    +1.770            +0.425            76
=========  ================  ================  =====

4. Scan, resets, mutants and equivalence
========================================

In shift every gate's test enable is ``scan_en``, so every flop clocks
through its gate. The scan-shift simulation passes through the tile's 3
chains and the top's 16, and the four-state check passes, on the layouts
of the release run. With one gate's test enable tied low, the top's
scan-shift check fails (design review, section on clock gating).

The reset-phase and mutant answers are recorded in the verification
chapter (section 8.6). The comparison of the gated units with release
1.1's RTL (``tests/unit/gating``, design review DR-84 to DR-87) ran resets
of both domains in mid-solve with no mismatch.

A formal comparison of the old and new tile from reset, under the
assumption that both start with equal register-file words, was not
decided: without that assumption the words never written after reset power
up independently, and with ``rst_n`` held for four cycles the prover ran
out of its budget after 1,089 s. The tile's side-by-side simulation of
record tile_gating_path (three seeds of 200,000 cycles, four resets each)
showed no difference. The sign-off's rtl check, netlist against RTL,
passes at both levels.

The insertion and skew meet their limits of 6.0 ns and 0.7 ns. The tile
clock pins miss the plan of 3.0 ns +-0.1 ns by up to 0.101 ns. The clock
stage's estimate put them at 2.939 ns, and the flow's own extraction of
the same layout at 3.047 to 3.080 ns (run top-route-10), but the
sign-off's extraction adds about 0.25 ns to the estimate, where release
1.1 showed 0.13 ns, the allowance that the plan keeps. On that
extraction the split buffer's two 720 um wires take 0.66 ns and the trunk
1.46 ns to its last buffer. The trunk is not padded when it comes late, so
the plan cannot be met by padding, and the change that would (repeaters on
the split wires, or a new allowance with a faster trunk) was not made. The
tile's port budgets still hold in every placement: flat timing passes at
every tile (section 4 of record release_1_2).

5. Power
========

The sign-off's power check on the routed layouts, on the workload at
tt_025C_1v80, is given below before (release 1.1) and after.

=====================================  ============  ============
Figure                                 Release 1.1   This change
=====================================  ============  ============
tile, total                            15.42 mW      10.30 mW
tile, clock network                    not recorded  2.75 mW (26.7%)
top, total                             194.12 mW     135.48 mW
top, in the SRAMs                      137.4 mW      116.93 mW
top, clock network of its own cells    not recorded  7.89 mW
=====================================  ============  ============

The top's figure counts each tile with its own run's 10.30 mW. The
figures after are from run release-1.2. Release 1.1's record gives totals only, so its clock share is not known.
The power leaves out glitches, since the activity comes from a run without
cell delays. The gate-level window of the trial (11.98 mW before and
7.97 mW after, placed tile) was not made again on the routed tile.

6. Not checked
==============

* The tile clock pins are 0.101 ns past the 3.0 ns +-0.1 ns plan on the
  sign-off's extraction (section 2).
* The old and new tile were not proved equal (section 4).
* The clock share of release 1.1's power was not measured.
* The trial's gate-level power window was not repeated on the routed tile.
* ``scan_en`` is held by case analysis in both modes, so its change
  between shift and capture is not timed by the flow or sign-off (design
  review DR-87, open).
