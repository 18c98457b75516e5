.. ===========================================================================
.. ipm_top_route_4.rst
.. Top with re-timed resets, pre-route scan repair and new program
.. ===========================================================================

==================================================================
Top route 4: re-timed resets, pre-route scan repair, 451-word ROM
==================================================================

1. Cause
========

The recorded run of top-route-2 left the top's rtl check open (352
registers behind the pivot's unpacked valid pipelines, DR-17), and the
packed-vector trial of that record had missed setup by 0.51 ns on the clk
reset's repeater chain to the sequencer's synchronous resets, and slew on
369 scan-enable pins. The tile clock pins sat at 3.25 ns against the plan's
3.0 ns. The program changed to 451 words (20,766-cycle iteration), which
changes the sequencer's logic.

2. Trials
=========

Each trial ran the top's flow from its floorplan, with the tile of run
tile-route-3, and judged the result with a partial sign-off (its own
output folder) and the project's flat timing on the flow's extraction.

=============  ========  ======================================================  =================================================
Trial          Commit    Change                                                  Result
=============  ========  ======================================================  =================================================
top-route-3    3fde331   packed valid vectors, one re-timing flop per region,    rtl 7 of 7, crossings, electrical, slack pass
                         scan enable repaired with its case lifted at the        (setup +0.621 ns ss, hold +0.037 ns ff); flat
                         clock and global-route stages, trunk aimed at the       hold -0.059 ns at ff on an input port: the
                         tile pins' plan                                         top's registers 0.31 ns after the tiles' at ff
top-trunk-3    (local)   tile constraints at 3.25 ns, trunk as in top-route-2    global route 1 to 5 gcell edges over: dropped
top-trunk-4    36bd41f   branch padded with clkbuf_2 in place of a delay cell    flat hold +0.067 ns, setup +0.126 ns; tile pins
                                                                                 2.92 to 2.93 ns, skew 0.386 ns; antenna FAIL:
                                                                                 u_tile2/scan_in[1] side ratio 618 against 400
(same)         0a8e260   tile pin gate area on every layer in the top's copy     antenna, slack, electrical pass
                         of the tile abstract
top-route-4a   765b698   451-word program                                        global route: 5 gcell edges one track over
top-route-4b   (local)   met1 adjustment 0.08                                    3 edges over
top-route-4c   7b571f6   met3 adjustment 0.00                                    routes; electrical FAIL: 36 clock pins at up
                                                                                 to 0.637 ns behind two clkbuf_8 drivers
top-route-4d   a7fbdc9   finish stage upsizes clock drivers over the limit       electrical, slack (+0.617 ns, +0.093 ns),
                                                                                 clocks, antenna pass
=============  ========  ======================================================  =================================================

The flat hold miss of top-route-3 came from the corner scaling of the
branch pad: a clkdlybuf4s50_1 lost 2.9 times its delay from ss to ff
(0.904 ns to 0.313 ns), while the trunk's lightly loaded clock buffers lost
about 1.9 times, so the balance set at ss left the top's registers late at
ff. The flat check's port reference is the register nearest the mean over
every register, tiles included, and an input port's minimum delay then
missed hold at a host register:

.. code-block:: text

   Startpoint: ld_data[39] (input port clocked by clk)
   Endpoint: u_host.u_ctrl.host_waddr[7]$_DFFE_PP0P_
     1.865 ^ u_tile2/g_lane[0].u_lane.u_rf.g_word[48].value[27]$_DFF_P_/CLK
     2.175 ^ u_host.u_ctrl.host_waddr[7]$_DFFE_PP0P_/CLK
    -0.059   slack (VIOLATED)

The antenna miss of top-trunk-4 was on a met3 route into a tile input. The
tile's abstract gives each pin's gate area on met4, where the tile's own
wire reaches the gate, so the flow's repair judged the top's met3 on that
pin without a gate, while sign-off counts the gate on every layer.

The clock slew miss of top-route-4c sat behind two clkbuf_8 tree buffers
that each drove 16 leaf buffers and an SRAM's clock buffers across the
channel between SRAM rows. repair_design leaves clock nets alone:

.. code-block:: text

   clk_u_ram_itr0_clk0_buffer/A            0.500000    0.637317   -0.137317 (VIOLATED)
   clkbuf_leaf_981_clk_registers/A         0.500000    0.635610   -0.135610 (VIOLATED)

3. Changes kept
===============

* Packed valid pipelines in the reciprocal and square root, a re-timing
  flop per region after the clk reset synchronizer, and one synchronizer
  per link half cleared by either reset (commit 5893528).
* Scan enable and test mode repaired with their case lifted at the clock
  and global-route stages (commit 094f54d); the trunk aims the tile clock
  pins at 3.0 ns, less the allowance for sign-off's extraction.
* The register branch padded with small clock buffers (commit 36bd41f).
* Gate areas on every layer in the top's copy of the tile abstract
  (commit 0a8e260).
* met1 and met3 route adjustments of 0.08 and 0.00 (commit 7b571f6).
* The finish stage upsizes clock drivers over the slew limit at the
  maximum RC and fails on any limit left (commit a7fbdc9).
* Every top stage counts the tile's abstract and timing views among its
  inputs (commit 3fde331), and the tile's timing views are timed on their
  own extracted wires (commit c14c6b1).

4. Not checked in the trials
============================

The trials ran no bench, coverage, mutants, gatesim, power or IR, and LVS
could not pass without a tile sign-off in the trial's folder. The whole
run of release-1.0 ran every check (record release_1_0).
