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
and the floorplan check both read, and it is frozen with the RTL. The table
of section 9.5.1 is generated from the same list and the pin settings, and
CI holds the placed pins to it.

.. include:: pin_order.rst

9.6 Clock distribution
======================

The top's tree is a planned structure: a trunk from the ``clk`` pin down the
centre channel to the centre of the tile row, then a four-way split of equal
wire length to the tiles' clock pins. The trunk has a drive-16 clock buffer
about every 500 um, four in all. The top's own registers and the twelve
SRAM clock pins hang on a branch taken off the trunk, padded at its root to
the tiles' register arrival. The planned latencies at ss are listed below.

=============================================  ==============================
Point                                          Latency from the ``clk`` pin
=============================================  ==============================
each tile's clock pin (clock-port budget)      3.0 ns +-0.1 ns
tile registers (tile tree of about 2.5 ns)     5.5 ns
top registers and SRAM clock pins              5.5 ns +-0.3 ns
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

The clock report reads a tile pin's arrival at the first cell inside the
tile, behind the tile's own ``clk`` wire of about 40 fF, while the clock
stage works on its placement estimate with the tile's Liberty pin load.
The clock stage therefore loads each tile net with 0.040 pF. On the clock
stage database of run top-route-2, so loaded, the estimate put the tile
pins at 3.121 ns to 3.122 ns, 0.13 ns short of the clock report's figure,
of which about 0.03 ns is the tile's wire up to its first cell and the
rest sign-off's heavier extraction of the trunk. With the split of
release 1.3 (below) the gap is 0.138 ns to 0.183 ns (run top-route-11),
so the tile pins are planned at 3.0 ns less 0.16 ns, 2.84 ns on the
stage's own estimate. A trunk that comes in earlier is padded ahead of the split, and
one that comes in later is reported. The register branch is then padded
until the top's registers meet the tile pins' arrival plus the tile's mean
insertion.

With repeaters every 300 um (six), the tile clock pins of run top-route-2
lay 0.15 ns beyond the plan. The tile's timing views count port delays from
the mean arrival at the tile's registers, so the offset moved only the
reported insertion. Trial top-trunk-1 has the five-repeater trunk. Its
clock stage put the tile pins at 2.909 ns against the 2.87 ns plan, with no
pad at the split. It was routed but not signed off, so the table below
gives the clock report with the flow's own parasitics (the top extracted
at the kit's maximum RC, the tile's flow extraction) for both layouts,
beside the sign-off figures of run top-route-2.

========================================  ==================  ==================  ==================
Point at ss                               top-route-2,        top-route-2,        trial top-trunk-1,
                                          sign-off            flow parasitics     flow parasitics
========================================  ==================  ==================  ==================
tile clock pins                           3.248 to 3.254 ns   3.072 to 3.073 ns   2.843 to 2.845 ns
tile registers, mean of each tile         5.678 to 5.684 ns   5.395 to 5.397 ns   5.166 to 5.168 ns
top register groups, mean of each         5.556 to 5.694 ns   5.464 to 5.590 ns   5.324 to 5.456 ns
SRAM clock pin against its capture flops  -0.069 to 0.094 ns  -0.093 to 0.068 ns  -0.080 to 0.057 ns
insertion, whole ``clk`` domain           5.455 to 5.798 ns   5.290 to 5.677 ns   5.061 to 5.538 ns
skew, whole ``clk`` domain                0.343 ns            0.387 ns            0.477 ns
tile clock pins at ff                     not run             1.151 ns            1.066 ns
========================================  ==================  ==================  ==================

Sign-off's parasitics put the tile pins of run top-route-2 0.176 ns later
than the flow's, the tile registers 0.283 ns later and the top's registers
about 0.09 ns later. Carried over to trial top-trunk-1, those offsets give
tile pins of about 3.02 ns and a skew of about 0.31 ns. These are
estimates and no sign-off figure. The skew with the flow's parasitics
rises because the tile's flow extraction gives a shorter tile tree
(2.32 ns) than its routed summary (2.518 ns), which the branch padding
follows.

The released layout (run release-1.0) keeps the five-repeater trunk, aims
it at the tile pins' 3.0 ns, and pads the branches with clock buffers. Its
clock report, on sign-off's parasitics of both levels, is listed below.

========================================  ==================  ==================
Point                                     ss_100C_1v60        ff_n40C_1v95
========================================  ==================  ==================
tile clock pins                           3.077 to 3.095 ns   1.158 to 1.164 ns
tile registers, mean of each tile         5.507 to 5.526 ns   2.031 to 2.037 ns
top register groups, mean of each         5.449 to 5.688 ns   2.020 to 2.108 ns
SRAM clock pin against its capture flops  -0.056 to 0.056 ns  -0.026 to 0.020 ns
insertion, whole ``clk`` domain           5.371 to 5.782 ns   1.985 to 2.154 ns
skew, whole ``clk`` domain                0.411 ns            0.169 ns
========================================  ==================  ==================

The tile pins lie within the 3.0 ns +-0.1 ns of the clock-port budget in
all four placements.

With the clock gates of release 1.2 the tile pins came to 3.191 ns to
3.201 ns on sign-off's extraction (record clock_gating_2). There the split
buffer drove both 775 um arms at once and took 0.63 ns, and each pair's
buffer drove both of its tiles' wires. Since commit 7221348 the split
buffer drives one arm buffer for each pair of tiles, each arm has a
repeater at least every 500 um, and at the middle of each pair a branch
buffer drives each tile's wire to the buffer over its pin, all drive-16.
On a 500 um piece of the trunk or an arm the wire's own RC delay is about
10 ps on sign-off's extraction, against about 0.3 ns for the buffer, so
the extraction's heavier wires move the tile pins less. The comparison of
the estimate with sign-off's extraction found no layer or via value that
closes the rest: the platform's values that the estimate uses give via3
and via4 0.38 ohm and 0.006 ohm where sign-off and the kit's magic rules
give 3.41 ohm and 0.38 ohm, but the kit's values changed no arrival on the
trunk of release 1.2, and estimating with the kit's maximum RC rules moved
the tile pins further from sign-off's figure (2.840 ns against 2.932 ns,
with 3.191 ns at sign-off). The rest is the difference between the layout
tool's extraction and sign-off's of the same rules, 11% more capacitance
on the split's arm, and the allowance keeps it. The clock report of run
top-route-12 (commit 7221348), on sign-off's parasitics of both levels, is
given below with release 1.2's.

========================================  ==================  ==================
Point                                     release-1.2         top-route-12
========================================  ==================  ==================
tile clock pins, ss_100C_1v60             3.191 to 3.201 ns   2.925 to 2.982 ns
tile clock pins, ff_n40C_1v95             1.190 to 1.191 ns   1.110 to 1.125 ns
clock stage estimate of the tile pins     2.939 ns            2.788 to 2.799 ns
insertion, whole ``clk`` domain, ss       5.139 to 5.705 ns   4.993 to 5.587 ns
skew, whole ``clk`` domain, ss            0.566 ns            0.595 ns
skew, whole ``clk`` domain, ff            0.190 ns            0.209 ns
SRAM clock pin against its captures, ss   -0.135 to 0.215 ns  -0.218 to 0.140 ns
========================================  ==================  ==================

At ss ``u_tile0`` comes first (2.925 ns) and ``u_tile2`` last (2.982 ns),
0.056 ns apart and each within the budget. The figures of each later
release are in its record.

Each SRAM's clock pins are balanced against their read-data capture flops,
because the read path is half a cycle long and skew between them changes
setup and hold together. The tile's clock-port budget is set from a trial
tree of the top before it is frozen into the tile's port budgets.

9.6.1 Clock gates in the top's tree
-----------------------------------

Since every held register group is gated (section 9.9.1), 76 gates at the
top clock 4,538 of its 5,549 flops. The tree builder follows gates only
from a clock's root and balances gated trees against free ones only then,
so the top's register tree is built from the ``clk`` port while the tiles
and SRAMs are off it, and its root is then moved onto the branch off the
trunk. A branch that comes later than the tiles' registers moves up the
trunk, one buffer at a time, before any padding, and a gate whose
registers come later than the free registers by more than 0.1 ns moves up
the tree. The read-data capture registers of each SRAM port sit behind a
gate, so the SRAM's clock pin is fed from the net at that gate's clock pin,
never from behind the gate, through a drive-8 buffer beside the gate and
the SRAM's own buffer beside the macro, and padded until it meets its
captures. The tile pins are driven by drive-16 buffers, since the gated
tile's clock pin left drive-8 buffers at the edge of the 3.0 ns +-0.1 ns
plan. In run release-1.2 the sign-off's extraction put them at 3.191 to
3.201 ns, up to 0.101 ns past the plan (record clock_gating_2). The split
of commit 7221348 brings them within it (section 9.6).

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

``test_mode`` is held by case analysis in both modes and ``scan_en`` in
the functional mode. In shift ``scan_en`` falls for the capture cycle and
rises for the next shift, so since commit dfcf1c6 it is an input there,
with an input delay of 0 ns to 4.8 ns on both ``clk`` and ``pclk`` at the
top (0 ns to 25 ns at the tile, its port budget) and a 25 ns bound from the
port into each domain, half the 50 ns shift period. Sign-off then times it
to every SCE pin and every clock gate's test enable, setup at ss and hold
at every corner, and the layout's hold repair in shift covers it. Where
case analysis holds them, the timer sees no transition on their trees and
the ordinary repair leaves them alone, while sign-off holds every net to
its slew limit (1.5 ns at the cell library's pins, 0.15 ns at every SRAM
input pin, section 9.13). The layout therefore repairs their trees for
slew and capacitance with the case lifted, at three points:

* in the clock stage, after the port buffers, on the placement estimate
  with 30% of the slew limit in hand
* at global route, on the routed estimates, with 10% in hand
* in the finish stage, on the routed wires extracted at the kit's maximum
  RC, with 20% in hand

The case is restored before each timing repair. The placement estimate
reads these trees far lighter than the routed wires, so the first margin
is the widest.

The table below gives the worst slew at the SCE pins of the top's 5,743
scan flops, with the case lifted, at each step of run top-route-2 and of
trial top-trunk-1, which has the two repairs before routing.

========================================  ===================  ===================
Step, slow corner                         top-route-2          trial top-trunk-1
========================================  ===================  ===================
clock stage, placement estimate           0.414 ns             0.404 ns
global route, routed estimate             0.685 ns, 286 over   0.421 ns, none over
routed, maximum RC, before its repair     0.69 ns, 297 over    0.448 ns, none over
finish, maximum RC, after repair          none over            0.400 ns
========================================  ===================  ===================

The clk reset tree of the present RTL (974 loads, 291 of them asynchronous
resets) is not under case analysis in the functional mode, in which the
design-rule repairs run, so it is buffered as an ordinary net. Its worst slew on the
routed estimates was 0.367 ns in run top-route-2 and 0.300 ns in trial
top-trunk-1.

9.9.1 Clock gating
------------------

Every register group that keeps its value through idle cycles takes its
clock from one ``ipm_clock_gate``, a wrapper of the kit's ``sdlclkp`` cell.
The gate's enable comes from the issue or valid pipeline that decides
whether the group takes a value that is read: the write decode of a
register-file word or scalar register, the valid bit of the stage ahead of
a pipeline stage, or the load condition of a held register. Its test
enable is ``scan_en``, so every gated register shifts. A group with a
reset, synchronous or asynchronous, has its gate held open while that
reset is asserted, so that the reset acts at clock edges in simulation as
in the flops. The register files and the pipeline stages keep their gates
open in reset as well. The other groups without a reset (the SRAM read
captures, the sequencer's element data and the pclk copy of the command
word) have the gate's reset input tied high, so that they hold through a
reset as they did with a hold multiplexer.

Pipeline data registers behind a gate no longer load in cycles without an
operation, and their contents in those cycles are never read. The FMA
result reaches the partial sum and the register file only with ``done``,
the reduction captures and sums are read only with their valid bits, and
the pivot result is defined only when it is valid (datapath chapter,
section 3.7). The counts of gates and gated flops per unit are given in
section 9.11.

The registers below stay ungated, because they load every cycle or belong
to the reset and crossing logic. They are 1,011 of the top's 5,549 flops
and 91 of the tile's 5,712, counted in the netlists synthesized from the
RTL of commit 7796766: a flop is gated when its clock pin is driven by a
gate's output.

=============  ===============================================  =====  =========================================
Unit           Registers                                        Flops  Reason
=============  ===============================================  =====  =========================================
tile           ``rst_q``                                        1      reset re-timing flop
tile           ``cmd_valid_q``, ``pipe_valid_q``, ``ps_valid``  7      valid pipeline, loads every cycle
tile           ``cmd_op_q``, ``pipe_min_q``                     7      picks the identity that an idle lane
                                                                       sends, read every cycle
lanes          ``ps_word``, ``ps_error``                        66     partial sum, a new word every cycle
FMA lanes      stage valid bits, ``error``                      10     valid pipeline and its flag
``u_rbn``      ``capture_valid``, ``capture_error``, adder      17     valid pipeline and error flags
               valid bits and ``error``
``u_rbn``      ``bc_q``                                         64     broadcast launch, takes the selected word
                                                                       every cycle
``u_pivot``    ``valid``, ``error`` of both units               33     valid pipeline and its flag
``u_seq``      ``state``, ``drain_q``, ``done_q``, ``x_valid``  9      state and slot control, cleared in
                                                                       empty slots
``u_seq``      expansion control (``e_valid`` to ``e_ctl``,     49     element control, zero in empty slots
               ``e_ra_mem``, ``e_rb_mem``), ``t_ctl``
``u_seq``      ``t_data`` and the delay lines (``u_pre_*``,     769    shift registers, each stage takes the
               ``u_mode``, ``u_late_*``, ``u_pivot_*``,                one before it every cycle
               ``u_read_select``)
``u_seq``      ``code_q``, ``converged_q``, ``flag_q``          5      five flops written in any cycle of a
                                                                       solve
SRAM wrappers  ``p0_read_q``, ``p1_read_q``                     12     read flags, load every cycle
``u_host``     ``start``, ``abort``, ``ld_ready``,              14     control flags, load every cycle
               ``host_we``, ``host_re``, ``read_p1``,
               ``read_p2``, ``held``, ``sol_valid``,
               ``out_status``, ``state``, ``cmd_took``,
               ``dirty``
``u_host``     APB ``apb_pslverr``, ``ctrl_issue_q``,           12     single flags of the handshakes and the
               ``judged``, ``status_took``,                            APB port
               ``status_known``, ``irq``, handshake ``req``,
               ``ack``, ``taken``
``u_host``     synchronizer stages                              8      synchronizers
``u_host``     reset synchronizer stages                        11     reset synchronizers
top            ``ipm_reset_stage`` flops                        8      reset re-timing flops
=============  ===============================================  =====  =========================================

The gated share by unit is given in section 9.11. Counting every tile, the
gated flops are 27,022 of 28,397 (95.2%), against 16,384 of 28,514
(57.5%) in release 1.1.

9.10 RTL freeze and outline
===========================

A first freeze at commit 294de09 was lifted, because the sign-off goal on
the iteration failed (23,896 cycles against 7,000) and the top's rtl check
failed on the pivot's unpacked valid pipelines. The RTL then gained the
list-scheduled program of section 7 (20,766 cycles), packed valid
pipelines, a re-timing flop for the clk reset in each region and one reset
synchronizer for each half of the host's crossings. It is frozen again at
commit 765b698, the last change to ``rtl/``. From then on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. The north-edge pin order of section 9.5
(``flow/ipm_top/pin_order.txt``, tabled in section 9.5.1) is frozen with
it. The iteration goal is still missed (section 7.5).

The freeze of commit 765b698 was lifted for two reasons: clock gating of
every held register group, which the requirements ask for (section 9.9.1),
and the cells that placement added at the top (section 9.12). The RTL
gained the gates (commit 5b39e74), a copy of the tile's read addresses and
operand selects for each lane (commit a764b26, record tile_gating_path)
and a sequencer that reads its program ROM from the program counter
(commit 7796766, record sequencer_gating). It is frozen again at commit
7796766, the last change to ``rtl/``, under the same rule. The outlines
below stay as they were frozen, and the floorplans of both levels now take
them as given rather than sizing the core from the synthesized area
(commit c03b46c). The starting utilization of the present netlists is
52.64% in the tile and 45.58% at the top (floorplan checks of run
release-1.2), within one point of the targets.

Four faults of the released RTL and program lifted the freeze once more,
under the rule above (design review DR-91 to DR-94): the host's report
gate and the clk half's link reset (commit ce4519f), the SRAM check of the
simulation (commit 6922163, no netlist change) and the slack floor in the
program ROM (commit 1ab4266). The tile's RTL is unchanged. ``rtl/`` is
frozen again at commit 1ab4266, under the same rule, and the top's
starting utilization is 45.59% (floorplan check of run release-1.4).

The outlines below follow from the synthesized areas at the planned
starting utilization, measured after the floorplan of run release-1.0. The
top's area is its own cells (324,329 um2 after synthesis),
the six SRAMs and the four tile footprints, with a width 1.5 times the
height.

=========  ======================  ======================  ====================
Level      Outline (die)           Core                    Start utilization
=========  ======================  ======================  ====================
ipm_tile   671.94 x 715.86 um      660.56 x 704.48 um      52.07% (target 52%)
ipm_top    3,651.24 x 2,440.80 um  3,630.78 x 2,418.08 um  46.00% (target 46%)
=========  ======================  ======================  ====================

9.11 Cells and area by unit
===========================

The plan took about 17,500 cells (190,000 um2) for the tile and about
16,000 cells (190,000 um2) for the top's own logic. Those figures were
estimates made before the RTL. The synthesized sizes below replace them as
the planned sizes of both levels. The cells as placed are those of the
routed layouts of runs release-1.0 and release-1.2 (record
top_placement_cells), without taps and fill.

==========  ===================  ============================  =============  =============
Level       Plan                 Synthesis (RTL of 765b698)    As placed      As placed
                                                               (release-1.0)  (release-1.2)
==========  ===================  ============================  =============  =============
ipm_tile    17,500 cells         22,196 cells, 234,624 um2     25,247 cells   25,200 cells
ipm_top     16,000 cells         37,186 cells, 324,329 um2     61,022 cells   43,688 cells
whole       about 86,000 placed  125,970 cells                 162,010 cells  144,488 cells
==========  ===================  ============================  =============  =============

The RTL of commits 7796766 (top) and a764b26 (tile) synthesizes to 33,654
and 22,504 cells, 123,670 for the whole design.

Synthesis flattens each level and names only its registers, so the
breakdown script gives every other cell to the unit of the register nearest
to it in logic levels, looking both ways. A cell equally near on both sides
goes to the register that it feeds. The boundary column counts the cells
whose two sides lie in different units, or that are equally near to two
units on one side, and so bounds how far a unit's figure can move between
its neighbours. A flop is counted as gated when its clock pin is driven by
a clock gate, directly or through buffers and inverters, and a clock gate
is counted with the unit that holds most of the flops it clocks. Areas
are the kit's typical Liberty areas. Synthesis maps every register to a
plain flop, which the layout replaces with a scan flop, so the placed area
is higher. The tables between the two comments below are written by
``scripts/cell_breakdown.py``, and ``python3 scripts/cell_breakdown.py
--update doc/physical.rst`` writes them again from the present netlists.
The script stops when a netlist was synthesized from RTL that differs from
the checked-in RTL, so every table names the commit that it came from.

.. begin cell breakdown, written by scripts/cell_breakdown.py

The standard cells of ``ipm_top``, synthesized from the RTL of commit
7796766, are listed below by unit.

=================  ======  =====  ===========  ===========  ==========  =====  ========
Unit               Cells   Flops  Clock gates  Gated flops  Area (um2)  Share  Boundary
=================  ======  =====  ===========  ===========  ==========  =====  ========
``u_pivot``        11,946  2,134  32           2,101        104,070     36.2%  99
``u_rbn``          9,730   1,092  7            1,011        74,484      25.9%  387
``u_seq``          7,446   1,081  4            249          58,789      20.5%  442
``u_host``         1,439   582    13           537          19,848      6.9%   444
``u_step``         1,722   256    8            256          15,042      5.2%   1,458
``u_ram_ctg0``     277     66     2            64           2,914       1.0%   209
``u_ram_itr0``     240     66     2            64           2,602       0.9%   172
``u_ram_dyn0``     245     66     2            64           2,502       0.9%   177
``u_ram_dyn1``     221     66     2            64           2,370       0.8%   153
``u_ram_itr1``     175     66     2            64           2,076       0.7%   107
``u_ram_ctg1``     171     66     2            64           2,041       0.7%   102
unassigned         26      0      0            0            98          0.0%   0
``u_step_reset``   2       1      0            0            51          0.0%   1
``u_tile0_reset``  2       1      0            0            36          0.0%   0
``u_tile1_reset``  2       1      0            0            36          0.0%   0
``u_tile2_reset``  2       1      0            0            36          0.0%   0
``u_tile3_reset``  2       1      0            0            36          0.0%   0
``u_seq_reset``    3       1      0            0            36          0.0%   2
``u_rbn_reset``    2       1      0            0            35          0.0%   1
``u_pivot_reset``  1       1      0            0            25          0.0%   0
total              33,654  5,549  76           4,538        287,128     100%   3,754
=================  ======  =====  ===========  ===========  ==========  =====  ========

Outside the standard cells the netlist holds 4 x ``ipm_tile``, 6 x
``sky130_sram_2kbyte_1rw1r_32x512_8``.

The standard cells of ``ipm_tile``, synthesized from the RTL of commit
a764b26, are listed below by unit.

==========================  ======  =====  ===========  ===========  ==========  =====  ========
Unit                        Cells   Flops  Clock gates  Gated flops  Area (um2)  Share  Boundary
==========================  ======  =====  ===========  ===========  ==========  =====  ========
``g_lane[0].u_lane.u_rf``   6,072   2,048  64           2,048        71,941      30.3%  3,960
``g_lane[1].u_lane.u_rf``   6,011   2,048  64           2,048        71,704      30.2%  3,899
``g_lane[0].u_lane.u_fma``  4,610   683    5            678          41,464      17.5%  433
``g_lane[1].u_lane.u_fma``  4,576   683    5            678          41,258      17.4%  441
``ipm_tile`` itself         1,099   184    6            169          9,215       3.9%   888
``g_lane[0].u_lane``        67      33     0            0            855         0.4%   34
``g_lane[1].u_lane``        66      33     0            0            850         0.4%   33
unassigned                  3       0      0            0            11          0.0%   0
total                       22,504  5,712  144          5,621        237,298     100%   9,688
==========================  ======  =====  ===========  ===========  ==========  =====  ========

.. end cell breakdown

In the tile, the two register files take 61% of the area. Each holds 2,048
word flops behind 64 clock gates and three 64-to-1 read multiplexers of 32
bits, about 4,000 AND-OR cells. The read multiplexers run from the word
flops to the FMA's operand registers, so nearly every logic cell of the
register file is a boundary cell, and the split between the two rows is
the least certain figure of the table. The two FMA lanes take 35%, and
the tile's own command, broadcast and write-back registers, together with
the decode of the read addresses that sits next to them, take 3%.

In the top, the pivot unit is the largest unit, because the reciprocal and
the square root are each a 16-stage pipeline with over 1,000 flops. The
sequencer's program table (451 words of 205 bits) is synthesized to logic,
not to a memory, and is counted with the sequencer registers that capture
it. The reduction network holds one four-input adder per lane and the
capture and broadcast registers of all four tiles. The six SRAM wrappers
hold the read-data capture registers (66 flops each). The 26 unassigned
cells drive output bits that are constant (the zero fields of the solution
beat and the top's scan outputs before stitching).

The clock gates and gated flops of each unit are compared below for the
RTL of commit 1c51d12 (release 1.1, gates in the register files only) and
the RTL of commits 7796766 (top) and a764b26 (tile), section 9.9.1. Both
were synthesized by the same script with the same settings. The figures of
commit 1c51d12 were counted by the breakdown script of the later commits,
since release 1.1's script has no gated-flop column.

==================  ======  ===========  ===========  ======  ===========  ===========
Unit                Flops   Gates        Gated flops  Flops   Gates        Gated flops
                    (1.1)   (1.1)        (1.1)        (now)   (now)        (now)
==================  ======  ===========  ===========  ======  ===========  ===========
``u_pivot``         2,134   0            0            2,134   32           2,101
``u_rbn``           1,092   0            0            1,092   7            1,011
``u_seq``           1,286   0            0            1,081   4            249
``u_host``          582     0            0            582     13           537
``u_step``          256     0            0            256     8            256
SRAM wrappers (6)   396     0            0            396     12           384
reset stages (8)    8       0            0            8       0            0
``ipm_top`` total   5,754   0            0            5,549   76           4,538
register files      4,096   128          4,096        4,096   128          4,096
FMA lanes (2)       1,366   0            0            1,366   10           1,356
tile's own          162     0            0            184     6            169
lanes' own (2)      66      0            0            66      0            0
``ipm_tile`` total  5,690   128          4,096        5,712   144          5,621
==================  ======  ===========  ===========  ======  ===========  ===========

With every tile counted, the gated flops rise from 16,384 of 28,514
(57.5%) to 27,022 of 28,397 (95.2%). The sequencer lost its 205-flop
instruction register, because its program ROM is now read from the
program counter (record sequencer_gating), and the tile gained 22 flops,
a copy of the read addresses and operand selects for each lane (record
tile_gating_path). The synthesized area of the top's standard cells falls
from 324,329 um2 to 287,128 um2 and that of the tile rises from 234,624 um2
to 237,298 um2.

The placed count grew mostly at two steps in run release-1.0,
timing-driven global placement and the clock stage (the tree, the port
buffers and the first setup and hold repair). The top's placement now
keeps none of the placer's repairs and holds only the SRAM inputs to
0.5 ns of slew (section 9.12). The table below gives the standard cells
after each stage of runs release-1.0 and release-1.2, without tap and
filler cells, counted in the stage netlists.

=================================  ===========  ===========  ===========  ===========
Stage                              ipm_tile     ipm_tile     ipm_top      ipm_top
                                   release-1.0  release-1.2  release-1.0  release-1.2
=================================  ===========  ===========  ===========  ===========
synthesis and scan flop swap       22,196       22,504       37,186       33,654
global placement                   24,045       24,118       54,871       36,163
scan stitching                     24,042       24,115       54,867       36,159
clock tree and repair              25,138       25,117       60,136       40,975
global route and repair            25,198       25,151       60,984       43,321
detailed route and ECO             25,247       25,200       61,022       43,688
=================================  ===========  ===========  ===========  ===========

9.12 Slew limits and placement repair at the top
================================================

The SRAM's Liberty limits its address and mask pins to 0.04 ns of slew,
the end of its tables, which no cell of the library meets. The top's
layout and sign-off read a run-time copy of that Liberty
(``flow/ipm_top/macro_views.py``) in which those pins, and every other
input pin of the macro without a limit of its own (data, selects, write
enable and clocks), are held to a limit of their own. Up to release 1.2
that limit was 0.5 ns, the SRAM library's own default; since commit
06f2084 it is 0.15 ns, derived in section 9.13. Every other net keeps the
cell library's limits (1.5 ns), and the constraints set no design-wide
limit.

The top's placer undoes the repairs of its timing-driven rounds, which
were made on unfinished placements with long wires, and the design rules
are repaired once on the finished placement. The tile keeps its placer's
repairs, which gave it 0.4 ns more routed setup slack. With both changes
the top's placement adds 2,485 buffers and no inverters, against 18,485
buffers and inverters in run top-place-1. The groups, their trees and the
limits that still force cells are given in record top_placement_cells.

9.13 SRAM input slew
====================

The macro's Liberty gives its address and mask pins a limit of 0.04 ns,
the last point of its slew index, and its setup and hold values are the
same at every point of that index. The library's strongest buffers at ss
(sky130_fd_sc_hd, ss_100C_1v60) drive one address pin, 6.89 fF, with no
wire and a sharp input at 0.042 ns (buf_12) to 0.046 ns (buf_16), and a
buf_8 at 0.045 ns, so 0.04 ns cannot be met at ss. The limit
held instead is the slew that a driver placed beside the pin reaches at
ss. The table below gives the output slew of the library's buffers into
one SRAM input pin plus a lumped wire of 0.25 fF/um, from the ss tables,
at the library's largest input slew of 1.5 ns and at 0.3 ns.

==========  =================  =================  =================  =================
Driver      1.5 ns in, 20 um   1.5 ns in, 50 um   0.3 ns in, 20 um   0.3 ns in, 50 um
==========  =================  =================  =================  =================
buf_2       0.137 ns           0.184 ns           0.113 ns           0.167 ns
buf_4       0.109 ns           0.134 ns           0.081 ns           0.110 ns
buf_8       0.085 ns           0.099 ns           0.058 ns           0.075 ns
clkbuf_4    0.121 ns           0.149 ns           0.091 ns           0.122 ns
==========  =================  =================  =================  =================

A buf_4 within 50 um of the pin, whatever its own input slew, and a
clkbuf_4 at a clock pin stay under 0.15 ns, so the run-time Liberty holds
every SRAM input, the clock pins included, to 0.15 ns. A buf_8 would leave
more margin, but its larger input load moves the cost to the logic ahead
of it, and 50 um is more wire than a driver at the pin needs.

Global placement gives each switching SRAM input other than the clocks a
buf_4 of its own (``flow/stages/global_place.tcl``). The driver is placed
9 um outside the macro edge nearest the pin, just beyond the 7 um halo, at
the pin's own position along that edge, which is read from the pin's shape
in the database, and it is kept from later repairs. Inputs tied by a
constant cell get none (``wmask0``, four a macro). The clock stage already
drives each SRAM clock pin with a clkbuf_4 12 um outside the macro.

Run top-route-11 placed 318 drivers, 57 inputs on each of the six macros
less the 24 tied ones, and routed the top with 43,714 cells against 43,688
in release 1.2, the drivers taking the place of repair buffers that the
0.5 ns limit had put on the same nets. Later repairs had put a cell of
their own between 133 drivers and their pins there (design review DR-89),
so since commit 4583b54 the drivers' wires to the pins are kept from
repair too. Run top-route-13 then has every switching SRAM input on its
own buf_4, and 44,345 cells. Its worst setup slack into an SRAM input
is +2.906 ns at ss and its worst hold +1.193 ns (a timing query on
sign-off's parasitics); the design's worst setup slack, +0.729 ns against
+0.900 ns in release 1.2, lies inside the square root and not on an SRAM
path. The worst slew at the SRAM inputs on sign-off's parasitics
(``make sram-slew-ipm_top``) of run top-route-11 is given below. Run
top-route-13 reaches 0.112 ns at ss, 0.072 ns at tt and 0.053 ns at ff,
and each later release's figures are in its record.

==========  ==============  ==============  ==============
Pins        ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========  ==============  ==============  ==============
din0        0.108 ns        0.069 ns        0.050 ns
addr0       0.105 ns        0.066 ns        0.048 ns
addr1       0.103 ns        0.062 ns        0.045 ns
clk0, clk1  0.103 ns        0.062 ns        0.047 ns
csb0, csb1  0.096 ns        0.059 ns        0.044 ns
web0        0.085 ns        0.049 ns        0.035 ns
==========  ==============  ==============  ==============

The kit's 0.04 ns pin limit is therefore not met at ss or tt, and is met
only at ff on the slowest pins not at all (0.045 ns to 0.050 ns). It is
waived in favour of 0.15 ns, because no cell of the library can meet it at
ss and the macro's tables end there. The SRAM's timing figures come from
its typical view with a derate, so they stay estimates (integration
datasheet).
