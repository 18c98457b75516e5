.. ===========================================================================
.. ipm_top_route_14.rst
.. Top layout of the mended host, program and SRAM check
.. ===========================================================================

=================================================
Top route 14: the mended host, program and checks
=================================================

1. Causes
=========

Four faults of release 1.3's RTL and program were mended (design review
DR-91 to DR-94). None lies in the tile, so only the top was laid out
again. The netlist changed in the host (the end flag of the report gate,
the clk half's link reset from ``ipm_reset_cross`` with its capture flop)
and in the ROM (454 instructions and 4 constants for 451 and 3). The SRAM
check is simulation only. Two faults of the top's flow then showed.

* The finish stage's ECO ran its incremental global route with the
  router's own layer adjustments, because the session starts from the
  saved database, which keeps no routing settings. It left 13 gcell edges
  over capacity in the channel above tile 1, where the host and pivot
  logic sit, and the stage stopped. The stage also read its congestion
  report without deleting an earlier run's first.
* Scan chain 14 ended on the new capture flop
  ``u_host.u_link_reset_clk.caught``, which the crossing check reads as
  the first stage of presetn's synchronizer, and which then drove
  ``scan_out[14]``.

2. Changes
==========

The changes are listed below with their commits.

=======  =====================================================================
Commit   Change
=======  =====================================================================
ce4519f  The report gate keeps report_end until the end word's handshake
         has ended (DR-91). The clk half's link reset is cleared at once by
         ``rst_n`` and by ``presetn`` only through a capture flop and two clk
         flops (DR-92).
6922163  The words-in-use check covers only the program's SRAM accesses
         (DR-94).
1ab4266  The slack floor is max(s, 2^-26 abs(b)) + 2^-126, and the ROM is
         generated again (DR-93).
5625e33  The ECO sets the project's route adjustments before its
         incremental global route and deletes its old congestion report.
b5d62f0  The capture flops join the flops that may not end a scan chain.
=======  =====================================================================

3. Runs
=======

The runs are listed below. Runs top-route-14a, 14b and 14d ran every stage
of the top, and run top-route-14c only the finish stage on the routed
database of run top-route-14b. All used the routed tile of the same build
folder, whose inputs did not change.

==============  ========  ==================  ===================================
Run             Commit    Stage reached       Result
==============  ========  ==================  ===================================
top-route-14a   6922163   finish (failed)     ECO: 19 hold endpoints, 184 + 19
                                              hold buffers, 774 nets rerouted,
                                              13 edges over capacity
top-route-14b   1ab4266   finish (failed)     ECO: 28 hold endpoints, 188 + 17
                                              hold buffers, the same 13 edges
top-route-14c   5625e33   routed, partial     crossings fail on chain 14; setup
                          sign-off            +0.633 ns, hold +0.083 ns
top-route-14d   b5d62f0   routed, partial     5 checks pass; setup +0.288 ns,
                          sign-off            hold +0.081 ns, skew 0.643 ns
==============  ========  ==================  ===================================

Three trials of the finish stage on the routed database of run
top-route-14b, each in a build copy, decided the ECO change. With delay
cells alone for the ECO's hold repair (156 + 9 cells for 188 + 17
buffers), and with the adjustments set to zero, the incremental route
ended without the router's overflow message, but both stages still
stopped on the congestion report of the earlier run. With the project's
adjustments and the old report deleted, the incremental route of 506 nets
left an overflow of 64 that the router's own rerouting passes cleared, the
detailed route ended with no violation, and the stage passed. The ECO's
hold cells are the same in all three, so they were not the cause.

The ECO log of run top-route-14b::

   eco: 774 nets lose their wires
   [INFO GRT-0752] Incremental routing of 328 nets left an overflow of 108.
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   Error: finish.tcl, 11 global route ends with 13 congested gcell edges

The partial sign-off of run top-route-14c (``--only
slack,electrical,crossings,clocks,exceptions``)::

   fail reset/rst_n: presetn to u_host.u_link_reset_clk.caught: stage 1 of 2
   (u_host.u_link_reset_clk.caught) must feed one flip-flop of its own clock
   and nothing else, and feeds scan_out[14], u_host.u_link_reset_clk.stage[0]

In run top-route-14d the worst setup path at ss is the 12 ns bound from
``rst_n`` to the test-mode bypass of a reset synchronizer (+0.288 ns),
where release 1.3's was a path of the square root (+0.729 ns). Shift setup
is +2.217 ns and shift hold +0.092 ns at ff. The whole sign-off of this
layout is run release-1.4 (record release_1_4).

4. Not checked
==============

The runs top-route-14a to 14c were not signed off in whole. The setup
slack of run top-route-14d is lower than release 1.3's because the paths
changed with the new chain order and reset nets, which was not traced
further, since it meets its limit.
