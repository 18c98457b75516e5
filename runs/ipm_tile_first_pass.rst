.. ===========================================================================
.. ipm_tile_first_pass.rst
.. First routed tile and its whole sign-off run
.. ===========================================================================

=============================================
Tile first pass: route, views and sign-off
=============================================

1. Run
======

The tile was taken from its stitched placement through the clock tree,
repair, global and detailed routing, fill, GDS and the hand-off views with
``make routed-ipm_tile gds-ipm_tile views-ipm_tile``. The whole sign-off
then ran once on that layout with
``signoff run signoff/ipm_tile.toml --out build/signoff/ipm_tile_full -j 4``
and took 27 minutes. Its verdict was FAIL, with 20 checks passed and 8
failed. The figures below come from that run unless a line names the flow's
own reports. The run is called tile-route-1 here.

2. Results
==========

The main figures of tile-route-1 are listed below. Slack is in ns and
counts from the mean clock arrival at the registers, as the port budgets do.

==================================  ===========================================
Figure                              tile-route-1
==================================  ===========================================
WNS, func, ss_100C_1v60             +0.775 (cmd_q[9] to u_fma.s1_error)
TNS, every mode and corner          0
Worst hold, func and shift          +0.099 at ff_n40C_1v95 (cmd_c[0] to cmd_q[8])
WNS, shift, ss_100C_1v60            +22.958
Global route overflow               0 gcell edges
Router violations                   0
KLayout DRC markers                 0 (236 rules, density not run)
LVS                                 clean (66,107 instances, 20,967 nets)
Antenna violations                  0
Die / core                          731.56 x 779.46 um / 720.36 x 767.04 um
Cell area, utilization              327,540 um2, 60.95% with taps
Placed cells                        20,314 (17,913 logic cells)
Hold cell area                      491.7 um2 (0.15% of the cell area)
Clock arrival, mean at ss           5.380 ns (3.0 ns source latency included)
Clock skew / port skew at ss        0.314 ns / 0.065 ns
Clock pin slew at tt                115 ps
==================================  ===========================================

The hold cell area counts the cells that hold repair added (``hold*``) and
the port buffers that it sized into delay cells. The routed check of the
flow gives the insertion from the ``clk`` pin, midway between the early and
the late edge, as below.

============  ==========  ==========  ==========  ==========
Corner        Min (ns)    Mean (ns)   Max (ns)    Spread (ns)
============  ==========  ==========  ==========  ==========
ss_100C_1v60  2.140       2.267       2.458       0.319
ff_n40C_1v95  0.850       0.901       0.979       0.129
============  ==========  ==========  ==========  ==========

3. Clock tree
=============

The planned tile tree of about 1.6 ns (Physical design and clocking,
section 9.6) was not reached. Each of the 128 word clock gates drives 32
flops that are spread over half of the die, while the gates sit near the
``clk`` pin, so every gated branch needs three levels below its gate. The
tree builder then balances the free branches to the gated ones. The settings
tried on the placed database are listed below, with the insertion at ss
before repair. The first two rows are the tree builder's own latency
report, the others the flow's measurement from the ``clk`` pin. The last row
was kept.

=================================================  =========================  ========
Tree settings                                      Insertion min/mean/max     Spread
=================================================  =========================  ========
30 sinks a cluster, no skew or slew limit          2.107 / - / 2.322          0.215
20 sinks a cluster, no limit                       2.081 / - / 2.355          0.274
30 sinks, skew limit 0.10 ns                       2.255 / 2.314 / 2.397      0.142
30 sinks, skew 0.10 ns, slew 0.12 ns               2.593 / 2.671 / 2.743      0.150
40 sinks, skew 0.10 ns, slew 0.25 ns               2.623 / 2.757 / 2.825      0.202
gates moved to their flops' centre                 2.337 / 2.388 / 2.468      0.131
each gate copied four times by location            2.119 / 2.234 / 2.396      0.277
each gate copied eight times by location           2.105 / 2.207 / 2.323      0.218
30 sinks, skew 0.12 ns, slew 0.18 ns (kept)        2.147 / 2.198 / 2.291      0.144
=================================================  =========================  ========

Moving or copying the gates gained nothing on the mean (2.207 ns at best,
against 2.198 ns), so the netlist keeps its gates as synthesized. Routing widened the spread from 0.190 ns
at the tree stage to 0.319 ns, and an attempt to even out the routed tree
was undone by the tool as worse (0.375 ns against 0.319 ns). The registers on port paths lie
within 0.065 ns of the mean, against sign-off's 0.3 ns.

The tile's registers therefore arrive at 5.38 ns at ss instead of the
planned 4.6 ns. That is inside the 6.0 ns limit, but the top's own registers
and SRAM clock pins must be padded to about 5.4 ns to match.

4. Global route
===============

The layer adjustments of 0.60, 0.45, 0.20 and 0.15 on met1 to met4 left
2,004 gcell edges over their adjusted capacity, in the middle of the tile
where the register-file words meet the lanes. Lower adjustments ended with
none, as listed below. Detailed routing took 20 s and ended with no
violation.

==========================  ===============================
Adjustments, met1 to met4   Gcell edges over capacity
==========================  ===============================
0.60, 0.45, 0.20, 0.15      2,004 (2,190 tracks)
0.45, 0.35, 0.10, 0.10      71
0.20, 0.20, 0.20, 0.20      6
0.20, 0.20, 0.10, 0.10      0 (kept)
==========================  ===============================

5. Failed checks
================

Six checks failed because the workload of the top testbench fails on the
RTL itself (case ``full_a`` repeats 888 words or addresses at 303.7 ns).
These are bench, coverage, mutants, gatesim, power and ir. None of them
judged the layout. The record check failed because ``runs/signoff.csv`` has
no row for the tile yet. All seven are listed in ``signoff/pending.ipm_tile``.

The structure check failed on ``test_mode``, which the tile's RTL leaves
unread. After the run the port was listed under ``[[allow]]`` with its
reason, and ``signoff run --only structure`` then passed (7 of 7 items).
The whole run was not repeated.

6. Not checked
==============

The following was not run or not judged:

* The Liberty views and the LEF abstract were written, one corner a session,
  but not compared with flat timing of the top, which sign-off does not
  judge either.
* The scan chains were not shifted in simulation, and the equivalence
  proofs cover the functional mode only (``scan_en`` and ``test_mode`` at 0).
* The RTL check proved 5,548 of 5,690 register next states. The other 142
  rest on 20,000 random cycles.
* Metal density was not checked, and no power or IR-drop figure exists.
* The slowest slew at ss is 1.252 ns on the ``scan_en`` branch into the
  clock gates' SCE pins, against a limit of 1.5 ns. Repair leaves nets under
  case analysis alone, so that branch has little margin.
