.. ===========================================================================
.. clock_gating_1.rst
.. Clock gating of every held register group, a trial
.. ===========================================================================

=====================================================================
Clock gating 1: every held register group behind a clock gate
=====================================================================

1. Change
=========

Release 1.1 gates only the register-file words (128 gates a tile). The
trial puts every other register group that holds its value on idle cycles
behind one ``ipm_clock_gate``, with the enable taken from the load
condition or the valid bit ahead and the test enable from ``scan_en``,
which is wired into the top's units with the ports unchanged. A gate whose
group takes a reset is held open while that reset is asserted. The trial
is kept as ``runs/clock_gating_1.patch``, written by ``git diff 1c51d12
645e578`` in the clone where it ran; it applies to the present main and
changes the RTL, ``scripts/cell_breakdown.py`` and the physical and
verification chapters. It is not applied, because the top's mutant check
fails with it (section 3).

The gates and gated flops by unit, from the synthesized netlists of both
RTLs, are listed below.

==================  =====  ======================  ======================
Unit                Flops  Gates / gated, before   Gates / gated, after
==================  =====  ======================  ======================
pivot unit          2,134  0 / 0                   32 / 2,101
network             1,092  0 / 0                   7 / 1,011
sequencer           1,286  0 / 0                   5 / 454
host                582    0 / 0                   13 / 537
step                256    0 / 0                   8 / 256
SRAM wrappers       396    0 / 0                   12 / 384
top total           5,754  0 / 0                   77 / 4,743
register files      4,096  128 / 4,096             128 / 4,096
FMA lanes           1,366  0 / 0                   10 / 1,356
tile's own          162    0 / 0                   6 / 147
tile total          5,690  128 / 4,096             144 / 5,599
==================  =====  ======================  ======================

The groups left ungated are the valid bits and flags, the output
registers that send a defined value on idle cycles (``ps_word``,
``bc_q``), the sequencer's delay lines and launch register, which load
every cycle (about 480 of its 1,286 flops), the synchronizers and the
reset stages. Counting every tile, gated flops rise from 57.5% to 95.2%.

2. Checks that passed
=====================

* Function. A port monitor bound into ``ipm_top`` (not committed) compared
  the top's ports, every SRAM access and the tiles' commands and partial
  sums of both RTLs cycle by cycle in all twelve bench runs: identical. A
  deliberately broken enable was caught in all twelve, one of them a run
  that the bench itself passed.
* The tile's bench, coverage and mutants (sign-off checks bench, coverage
  and mutants), 100% lines and branches, mutants 100% and 85% against 85%
  and 70%.
* The top's bench and coverage: 98.44% of lines and 97.56% of branches.
* The tile's synthesis, placement and equivalence check (EQUIVALENT), the
  top's synthesis, the four-state check with its self-test and the tile's
  scan-shift simulation (3 chains, 5,690 flops, no mismatch).

3. What failed
==============

The top's mutant check caught 23 of 30 (76.7%) against its bar of 85%,
and 95% of the control mutants. Four survivors are release 1.1's. The
three new ones hold the reset term of one FMA stage's gate at 0, hold the
port 0 read flag of the ctg0 wrapper, and hold the ABORT bit of the pclk
command word at 1. None changed the ports in the bench runs, and the
sign-off's prover ran out of time on each, so none is proved invisible.
``make ci`` therefore fails in its function check, and the trial stays a
patch until cases are added that make each of them visible.

4. Figures and what went unchecked
==================================

==========================================  =============  =============
Figure                                      Release 1.1    Trial
==========================================  =============  =============
top synthesized cells                       37,186         37,598
top synthesized area, um2                   324,329        326,984
tile synthesized cells                      22,196         22,178
tile cells after scan stitching             24,042         23,890
tile placed setup slack, ideal clocks, ns   +0.784         +0.242
tile power, placed, 150 to 250 us of the    11.98 mW       7.97 mW
workload, tt, no clock tree
==========================================  =============  =============

The sequencer grew by 1,046 cells, and the cause was not found; with its
element-data group left ungated it came out about 3,300 um2 smaller. The
tile's placed setup slack fell to +0.242 ns on the path from the command
register through the register-file read into the FMA's first stage, and
that path was not analysed. The power pair is a window of the placed
tile with annotated activity from a gate-level run of the workload, made
the same way on both RTLs, and is not comparable with the 15.42 mW of the
sign-off's power check, which needs the routed tile. Top power, the top's
scan-shift simulation and the sign-off's rtl, structure, crossings and
gate-level checks need routed layouts and were not run. A formal
comparison of the old and new tile from reset ended NOT-EQUIVALENT on a
trace that reads register-file words never written after reset, which
power up independently in the two designs, and was not resolved.
