.. ===========================================================================
.. tile_gating_path.rst
.. Tile command-to-FMA path under clock gating
.. ===========================================================================

=====================================================
Tile gating path: command fields copied per lane
=====================================================

1. Cause
========

With every held register group gated (commit 5b39e74), the tile's placed
worst setup slack at ss_100C_1v60 fell from +0.784 ns to +0.242 ns. The
figures are from ideal clocks and placement parasitics, before any timing
repair. The new worst path runs from the command register through the
register-file read of lane 0 into the exponent sum of its FMA's first
stage:

.. code-block:: text

   Startpoint: cmd_a_q[2]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_fma.s1_shift_raw[8]$_DFF_P_
    14    0.073    0.528    0.483    5.467 ^ rebuffer957/Y (sky130_fd_sc_hd__inv_2)
     1    0.019    1.488    1.364    8.204 ^ _20470_/Y (sky130_fd_sc_hd__nor4b_1)
     5    0.018    0.308    0.914    9.117 ^ _20481_/X (sky130_fd_sc_hd__and3_1)
                                     0.242   slack (MET)

The same path was timed in both placed tiles, from command address bit 2
(``cmd_q[22]`` in release 1.1) to the same endpoint. Its delay is split
into four parts in the table below.

==============================================  ===========  ===========
Part of the path, ns                            Release 1.1  Gated
==============================================  ===========  ===========
Clock to Q of the address bit                   0.690        0.647
Decode and select net to the first mux gate     1.663        1.828
Read mux and operand select to the first adder  3.741        4.332
Exponent sum to the flop                        4.073        4.108
Slack                                           +0.988       +0.243
==============================================  ===========  ===========

None of the logic changed. Without wires, the synthesized netlists give
this path 2.656 ns (release 1.1) and 2.647 ns (gated) of slack. The
tile's gates take their enables from ``cmd_valid``, the valid bits of the
write-back pipe and the FMA stages, and the register-file write decode,
none of which meets the address decode. Release 1.1
had no hold multiplexer on the path either, because the command and stage
1 registers already loaded every cycle.

The loss comes from placement. The command address, selects and read
decode are shared by both lanes, and the placer put the address register
of port A at x = 436 um (mean of its six flops), in lane 1's half. Lane
0's register file lies at x = 6 to 346 um, and in release 1.1 the register
sat at x = 336 um, at the border between the lanes. The decode output
that selects lane 0's words therefore runs about 200 um west (0.073 pF on
an inv_2). A mux gate of lane 0 (nor4b_1) drives a 96 um wire to the next
stage, taking 1.364 ns with a 1.488 ns output slew, which also slows the
and3_1 behind it to 0.914 ns. In the same layout the path into lane 1
has +0.819 ns against lane 0's +0.243 ns.

The slack of these shared paths follows the placement rather than the
design. Each probe below removed one group of the trial's gates, which
touches none of these paths, and the worst path from the command fields
into stage 1 ranged from +0.486 to +1.001 ns. The probes are not a valid
design, because each leaves a held group ungated.

==================================  ==========  ===========  ====================
Probe on commit 5b39e74             Placed WNS  Command to   Worst path
                                                stage 1
==================================  ==========  ===========  ====================
Command fields on the free clock    +0.897      +1.001       FMA stage 2 to 3
FMA stages ungated                  +0.804      +0.806       cmd_a_q[2] to lane 0
Write-back pipe ungated             +0.485      +0.486       cmd_bsel_q to lane 1
==================================  ==========  ===========  ====================

2. Change
=========

Each lane takes its read addresses (``cmd_a_q``, ``cmd_b_q``,
``cmd_c_q``) and operand selects (``cmd_asel_q``, ``cmd_bsel_q``,
``cmd_csel_q``) from a copy of its own, loaded by the same command gate
(commit a764b26). The read decode of each copy serves one register file
and is placed with it. The copies take the same value in the same cycles
as the single register did, so every held group stays gated and the gate's
reset rule is unchanged. Synthesis keeps the copies apart because it keeps
every register.

Two versions with fewer copies were built first. The table below gives
their figures beside the one kept.

=====================================  ===========  ==========  ======================
Version                                Cell area    Placed WNS  Worst path
=====================================  ===========  ==========  ======================
Port A address copied                  235,384      +0.644      cmd_bsel_q to lane 0
All three addresses copied             237,379      +0.915      FMA stage 1 to 2
Addresses and selects copied (kept)    237,298      +0.776      FMA stage 1 to 2
=====================================  ===========  ==========  ======================

The version with only the addresses copied reached +0.915 ns in this
placement, but it still leaves the operand selects shared, and a shared
select was the worst path in one of the probes. It was not kept for that
reason.

3. Figures
==========

Every figure below is from ``make place-ipm_tile`` at the commit given in
its column header. The base and gated columns were built in empty build
folders. The path rows are setup slack in ns.

======================================  ============  ============  ============
Figure                                  fc4855d       5b39e74       a764b26
======================================  ============  ============  ============
Cells after synthesis                   22,196        22,178        22,504
Registers                               5,690         5,690         5,712
Cell area after synthesis, um2          234,624       234,686       237,298
Outline at 52%, um                      671.94 x      672.03 x      675.70 x
                                        715.86        715.96        719.87
Die area, um2                           481,011       481,140       486,409
Placed cells                            24,042        23,890        23,946
Placed setup slack, ns                  +0.784        +0.242        +0.776
Same path, address bit 2 to lane 0      +0.988        +0.243        +0.948
Command fields to lane 0 stage 1        +0.851        +0.243        +0.941
Command fields to lane 1 stage 1        +0.879        +0.819        +0.856
Placed hold slack, ns                   -0.005        -0.005        -0.005
======================================  ============  ============  ============

The worst setup path at a764b26 runs from
``g_lane[0].u_lane.u_fma.s1_b_significand[15]`` to ``s2_product_high[35]``,
the multiplier path that also limits release 1.1 (+0.784 ns). The change
does not touch that path, and its slack moves with the placement. With
only the addresses copied it came out at +0.915 ns.

The path rows were timed in OpenROAD 26Q2 (``openroad -no_splash``) with
the three sky130_fd_sc_hd corners, the kit's LEF, ``func.sdc``, the
platform's RC settings and ``estimate_parasitics -placement``, as the placed
check does. This OpenROAD cannot read the layout tool's database (schema
0.139 against 0.129), so each stage's DEF was read instead. It reproduces
the placed check within 1 ps (+0.243 against +0.242 ns, +0.785 against
+0.784 ns). The numbers without wires come from the same set-up reading the
synthesized netlist.

4. Checks
=========

The checks below were run at a764b26.

==========================================  ================================
Check                                       Result
==========================================  ================================
Placed checks of ``make place-ipm_tile``    0 failures
``make equiv-tile``                         EQUIVALENT
Sign-off ``lock,design,bench``              design 14 of 14, bench 5 of 5
                                            (top bench through the tile,
                                            in Verilator)
Tile bench in the simulator, seeds 1 to 4   BENCH PASS in directed, regfile,
                                            arith and stream
==========================================  ================================

The old and new tile RTL were also run side by side in the simulator on
random commands, after every register-file word was written, with four
resets in each run. Three seeds of 200,000 cycles each gave no difference
at ``ps_valid``, ``ps_data`` or ``ps_error``. A copy that fed lane 1 from
``cmd_b`` was caught (19,581 differing cycles). That bench is not
committed.

5. Open
=======

* The die-area goal of the tile (481,100 um2) failed here, because the
  floorplan then sized the die from the synthesized area: 486,409 um2 at
  a764b26, where the copied decode adds 2,612 um2 of cells, and 481,140 um2
  at 5b39e74. Since commit c03b46c both levels take the outlines frozen at
  765b698, and run release-1.2 gives the tile 481,015 um2 at 52.64%
  starting utilization, within the goal.
* A formal comparison of the old RTL against the new netlist ended
  INCONCLUSIVE twice (exit 2). Without a reset, the copies have no partner
  at power-up. With ``rst_n`` held for four cycles, the search ran out of
  its budget after 1,089 s. Function is therefore shown by simulation
  only, not proved.
* The tile's own bench ran in the simulator only, not in Verilator. The
  Verilator run was the top bench, through the tile.
* Coverage, mutants, the rtl check, routing and the whole sign-off of
  either level were not run.
