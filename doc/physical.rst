.. ===========================================================================
.. physical.rst
.. Floorplan, clocks, power, budgets and scan
.. ===========================================================================

=========================================
9. Physical design and clocking
=========================================

9.1 Levels and corners
======================

The tile ``ipm_tile`` is hardened once and placed four times in ``ipm_top``
as ``u_tile0`` to ``u_tile3``, west to east. Both levels are timed at
ss_100C_1v60 with maximum RC (setup and hold) and ff_n40C_1v95 with minimum
RC (hold), and tt_025C_1v80 serves power and clock slew. The SRAMs have a
typical Liberty view only, so they are timed at every corner from that view
with a 10% derate, and every figure that rests on it is an estimate.

9.2 Pipeline stage budget
=========================

A register-to-register stage at ss_100C_1v60 has 12.0 ns less 0.36 ns of
setup uncertainty, less the scan flop's clock-to-output and setup, with 5%
late derate on the logic between. That leaves about 9.9 ns of logic a stage.
The pipeline depths of section 3.3 follow from it: five stages for the fused
multiply-add behind the register-file read, three for the four-input adder
and sixteen for the reciprocal and the square root. The measured stage
delays are recorded in the run table.

9.3 Tile
========

The tile's core is sized by the flow from its synthesized cell area at 52%
starting utilization (all placed instances, taps included, over the core
area, measured after the floorplan and before any repair), with a height to
width ratio of 640 to 600. Tap cells take 0.46 um2 in every 14 um of each
row pair, 1.64% of the core, so the core area is the cell area over
(0.52 - 0.0164). The present synthesis gives 234,624 um2 of cells and an
outline of 671.94 um x 715.86 um (run tile-route-3 of the run table). The
cell area is 23% above the planning figure of 190,000 um2, mainly because
of the register-file read trees and the scan flops (about 114,000 um2).
The kit's drive-0 cells are not used, because their nitride poly cut lies
off the band that the other cells share and two abutments broke rule npc.2.
Every pin is on the north edge, with the ``clk`` pin at
the same place in every copy. Signals are routed on met1 to met4. The
tile's grid has met1 rails and met4 straps, and its supply pins ``VDD`` and
``VSS`` are the met4 straps, which the top's met5 straps join.

9.4 Top floorplan
=================

The outline is a rectangle 1.5 times as wide as tall. Its size follows from
46% starting utilization over about 190,000 um2 of top cells, four tile
footprints and six SRAMs of 683.1 um x 416.54 um (284,535 um2 each), which
gives about 3,360 um x 2,240 um. The arrangement follows the data flow,
from south to north:

* the four tiles in one row along the south edge, pins facing north, with
  channels of at most 40 um between them
* the datapath band, with the reduction network centred over the tile row
  and the pivot unit and sequencer beside it
* the lower SRAM row: dyn0, ctg0, the centre channel, ctg1, dyn1, with gaps
  of 100, 150 and 100 um (3,082 um in all), mirrored about the x axis so
  that port 1's read-data pins face the datapath band
* the access channel with the step unit, facing port 0 of both rows
* the upper SRAM row: itr0 and itr1 either side of the centre channel,
  unmirrored, port 1 facing the host interface
* the host interface under the north pins

The centre channel, about 150 um wide, runs from the north edge down to the
datapath band with no macro in it. It carries the clock trunk and the wires
between the host interface and the datapath. Every macro's side-edge control
pins face a channel.

9.5 Pin order
=============

Every signal pin is on the north edge in the order of the host subsystem's
port list, which runs from the load and solution streams in the west,
through the clocks, resets and scan in the middle, to APB and the interrupt
in the east. ``clk`` enters within 200 um of the die's vertical centre line.
The list is kept in ``flow/ipm_top/pin_order.txt``, which the pin placement
and the floorplan check both read, and it is frozen with the RTL.

9.6 Clock distribution
======================

The top's tree is a planned structure: a trunk from the ``clk`` pin down the
centre channel to the centre of the tile row, then a four-way split of equal
wire length to the tiles' clock pins. The top's own registers and the twelve
SRAM clock pins hang on branches padded to the tiles' register arrival. The
planned latencies at ss are listed below.

=============================================  ==============================
Point                                          Latency from the ``clk`` pin
=============================================  ==============================
each tile's clock pin (clock-port budget)      3.0 ns +-0.1 ns
tile registers (tile tree of about 2.6 ns)     5.6 ns
top registers and SRAM clock pins              5.6 ns +-0.3 ns
limit, any register or SRAM clock pin          6.0 ns
limit, skew across the ``clk`` domain          0.7 ns
=============================================  ==============================

The first plan took a tile tree of 1.6 ns. The routed tile measured
2.140 ns to 2.458 ns at ss, mean 2.267 ns, in run tile-route-1, and
2.413 ns to 2.647 ns, mean 2.518 ns, in run tile-route-3, because
each of the 128 register-file clock gates drives 32 flops spread over half
the tile and needs three buffer levels below it. The top's registers and
SRAM clock pins are therefore padded to about 5.3 ns to 5.6 ns, still
within the 6.0 ns limit.

The clock report of run top-route-2, flat at ss with both levels' sign-off
parasitics, measured the figures below. The tile clock pins lie 0.15 ns
beyond the 3.0 ns +-0.1 ns plan. The tile's timing views count port delays
from the mean arrival at the tile's registers, so the offset moves only the
reported insertion, and the tile's budget value was left at 3.0 ns.

========================================  ===================
Point                                     Measured at ss
========================================  ===================
tile clock pins                           3.248 ns to 3.254 ns
tile registers, mean of each tile         5.678 ns to 5.684 ns
top register groups and SRAM pins         5.455 ns to 5.798 ns
SRAM clock pin against its capture flops  -0.069 ns to +0.094 ns
insertion, whole ``clk`` domain           5.455 ns to 5.798 ns
skew, whole ``clk`` domain                0.343 ns
========================================  ===================

Each SRAM's clock pins are balanced against their read-data capture flops,
because the read path is half a cycle long and skew between them changes
setup and hold together. The tile's clock-port budget is set from a trial
tree of the top before it is frozen into the tile's port budgets.

9.7 Tile port budgets
=====================

Every tile port is registered on both sides, so the wire between a tile pin
and the top's register has most of a cycle. The budget splits the cycle
between the two levels as below, counted from the mean clock arrival at the
registers, and holds in all four placements.

==========================  ===============  ================================
Item                        Budget           Reason
==========================  ===============  ================================
clock-port latency          3.0 ns           planned top tree to the tile pin
tile inputs, func           max 6.0 ns       half the cycle to the top side
tile outputs, func          max 6.0 ns       half the cycle to the top side
tile inputs, shift          max 25.0 ns      half the 50 ns shift cycle
tile outputs, shift         max 25.0 ns      half the 50 ns shift cycle
minimum input and output    0 ns             registers on both sides
==========================  ===============  ================================

The tile keeps about 5.5 ns from a pin to its input register after the
0.36 ns setup uncertainty and the flop's setup. The clock-port latency is
written in the tile's constraints as source latency, and it is left out of
the tile's timing views so that the top does not count it twice.

9.8 Power
=========

The tile has met1 rails and met4 straps. The top's grid is met4 and met5,
with met5 straps crossing the tiles and the SRAMs to reach their met4
supply pins, and it is fed at the ends of its met5 straps on all four
outline edges, where the chip's ring joins it. The 3% static IR-drop limit
is shared because the drops add: 1.0% inside the tile and 2.0% on the top
grid, with 8 mW taken for each SRAM. Decap cells fill the free rows next to
the tiles' pins and the SRAM macros.

9.9 Scan
========

Every flop is a scan flop, and clock gates take ``scan_en`` as their test
enable. Chains are stitched by location after the first global placement,
one clock per chain and at most 2,000 flops each. Each tile has three
chains, brought out to the top's scan ports 3t to 3t+2. The top's own
flops (5,536 on ``clk`` and 231 on ``pclk`` at the first synthesis) form
chains 12 to 14 on ``clk`` and chain 15 on ``pclk``, 16 in all. A scan-shift simulation through
every chain is part of the project's own tests.

9.10 RTL freeze and outline
===========================

The RTL is frozen at commit 294de09, the last change to ``rtl/``. From then
on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The north-edge pin order of section 9.5
(``flow/ipm_top/pin_order.txt``) is frozen with it.

The outlines below follow from the synthesized areas at the planned
starting utilization, measured after the floorplan of runs tile-route-3 and
top-route-2. The top's area is its own cells (326,227 um2 after synthesis),
the six SRAMs and the four tile footprints, with a width 1.5 times the
height.

=========  ======================  ======================  ====================
Level      Outline (die)           Core                    Start utilization
=========  ======================  ======================  ====================
ipm_tile   671.94 x 715.86 um      660.56 x 704.48 um      52.07% (target 52%)
ipm_top    3,651.24 x 2,440.80 um  3,630.78 x 2,418.08 um  46.02% (target 46%)
=========  ======================  ======================  ====================
