.. ===========================================================================
.. ipm_top_route_13.rst
.. Tile clock pins, SRAM input slew and scan_en in shift
.. ===========================================================================

======================================================
Top route 11 to 13: clock split, SRAM inputs, scan_en
======================================================

1. Causes
=========

Release 1.2 (commit 1430466) left three items of its top layout open.

* The tile clock pins lay at 3.191 ns to 3.201 ns at ss on sign-off's
  extraction, against 3.0 ns +-0.1 ns. One split buffer drove both 775 um
  arms of the four-way split (0.63 ns), and each pair buffer both of its
  tiles' wires. The clock stage's estimate put the pins at 2.932 ns, so
  sign-off read them about 0.26 ns later, where the plan allowed 0.13 ns.
* Every SRAM input was held to 0.5 ns, the SRAM library's default, and
  reached 0.3745 ns, far past the macro's 0.04 ns table end.
* ``scan_en`` was held by case analysis in shift, so its change between
  shift and capture was not timed (design review DR-87).

2. Changes
==========

The changes are listed below with their commits.

=======  =====================================================================
Commit   Change
=======  =====================================================================
dfcf1c6  Shift mode times ``scan_en`` as an input: 0 ns to 4.8 ns on ``clk``
         and on ``pclk`` at the top, 0 ns to 25 ns at the tile, and a 25 ns
         bound from the top's port into each domain.
06f2084  The run-time SRAM Liberty holds every input to 0.15 ns (physical
         section 9.13), and global placement gives each switching SRAM
         input a buf_4 just outside the macro edge nearest the pin.
7221348  The split buffer drives one arm buffer a pair, each arm is repeated
         at most 500 um apart, and a branch buffer drives each tile's wire.
         The trunk's repeaters stand 500 um apart (four). Allowance 0.16 ns.
57b8717  The timing views leave the case on ``scan_en`` out, so the tile's
         view carries its arcs into the tile (DR-88).
4583b54  The SRAM drivers' output nets are kept from repair (DR-89).
=======  =====================================================================

3. Runs
=======

Run top-route-11 was made from the working tree that became commits
dfcf1c6 to 7221348, with the allowance still at 0.13 ns and an earlier
form of the shift constraints. Its layout equals that of run top-route-12
(commit 7221348) in cells (43,714), slack and clock figures. Its clock
stage put the tile pins at 2.788 ns to 2.799 ns, and the sign-off's
extraction (a partial sign-off run of the timing checks) at 2.926 ns to
2.982 ns, 0.138 ns to 0.183 ns later, from which the allowance of 0.16 ns
was taken. With 0.16 ns the plan asks for 2.84 ns, the trunk comes in at
2.801 ns, and the smallest pad cell overshoots, so no pad is placed and the
layout is unchanged.

The first partial sign-off of top-route-11 failed shift setup by
-4.323 ns: ``scan_en`` launched on ``clk`` reached the ``pclk`` flops
under the 12 ns crossing bound with its reference latency counted. False
paths across the crossing then failed the crossing and exception checks,
and a bound through the port net's loads was read by the exception check
as matching no path. The bound from the port into each domain, with a
driving cell on ``scan_en``, passed all five timing checks.

Run top-route-12 ended its whole sign-off with every check passed except
the mutants and the iteration goal (both listed), the record (new
figures) and levels, since the tile's whole run of the same session had
failed its record check alone. Run top-route-13 (commit 4583b54) adds the
two fixes of the review and ended its whole sign-off the same way. Its
tile views carry ``scan_en``'s arcs, and all 318 switching SRAM inputs are
driven by their own buf_4. Its routed top has 631 more cells than that of
top-route-12 (44,345 against 43,714); where repair put them was not
traced. The worst SRAM input slew rose from 0.108 ns to 0.112 ns at ss
(0.072 ns at tt, 0.053 ns at ff).

4. Results
==========

The figures below are from the whole sign-off of each run and from
``make clock-report-ipm_top`` and ``make sram-slew-ipm_top`` on its
parasitics.

==========================================  ==================  ==================  ==================
Figure                                      release-1.2         top-route-12        top-route-13
==========================================  ==================  ==================  ==================
tile clock pins, ss                         3.191 to 3.201 ns   2.925 to 2.982 ns   2.922 to 2.968 ns
tile clock pins, ff                         1.190 to 1.191 ns   1.110 to 1.125 ns   1.108 to 1.121 ns
insertion, whole ``clk`` domain, ss         5.139 to 5.705 ns   4.993 to 5.587 ns   5.024 to 5.598 ns
skew, ss and ff                             0.566, 0.190 ns     0.595, 0.209 ns     0.574, 0.192 ns
worst SRAM input slew, ss                   0.3745 ns           0.108 ns            0.112 ns
setup slack, func, ss                       +0.900 ns           +0.660 ns           +0.729 ns
hold slack, ff                              +0.096 ns           +0.077 ns           +0.085 ns
setup slack, shift, ss                      +8.968 ns           +5.222 ns           +5.238 ns
hold slack, shift, ss and ff                +0.363, +0.096 ns   +0.334, +0.077 ns   +0.341, +0.085 ns
cells, routed                               43,688              43,714              44,345
==========================================  ==================  ==================  ==================

Release 1.2's shift figures hold ``scan_en`` constant. From top-route-12
on the worst shift setup is the path from ``scan_en`` into an SCE pin
under the 25 ns bound. The tile's whole sign-off with its new shift
constraints (the tile layout of release 1.2, unchanged) gives +19.305 ns
of shift setup on ``scan_en`` against +21.857 ns before, and hold
+0.394 ns at ss and +0.078 ns at ff, unchanged; it failed only its record
check, on the new count of timed endpoints and exceptions.

The worst setup slack of top-route-12 lies in the square root, between
two gated stages whose clocks lie 0.435 ns apart, not on an SRAM path.
Its worst setup into an SRAM input is +2.969 ns and its worst hold
+1.292 ns.

5. Not checked
==============

* Whether the 0.15 ns slew changes the SRAM's behaviour is not known: its
  tables end at 0.04 ns, and the timer carries their values unchanged
  beyond that point.
* The estimate of the clock stage still differs from sign-off's
  extraction; the allowance keeps the difference measured in one run.
* Where the 631 cells of top-route-13 went was not traced.
