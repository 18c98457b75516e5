.. ===========================================================================
.. ipm_top_place_groups.rst
.. Top placement cells by net group, and a launch fence
.. ===========================================================================

=====================================================================
Top place groups: placement cells by net group, and a launch fence
=====================================================================

1. Cause
========

The top grows from 37,186 synthesized standard cells to 54,867 after scan
stitching, almost all of it in timing-driven global placement (physical
chapter, section 9.11). Each broadcast and command launch register drives
the same pin of all four tiles, so these registers were suspected of
sitting far from their loads and of drawing most of that growth.

2. Method
=========

Run top-place-1 built the top to placement at commit 1c51d12, whose
layout inputs are those of release 1.1, from an empty build folder, and
read it with the script of commit 1390213:

.. code-block:: text

   make place-ipm_top
   python3 scripts/repair_groups.py --locate broadcast --locate command

The top's layout reads the tile's abstract and timing views, which the
tile's flow writes from its finished layout, so ``make place-ipm_top``
routes the tile first. The early top flow stops at the floorplan and
cannot place. The placed database is ``build/ipm_top/4_scan_stitch.odb``
with its DEF and netlist. The run gives 54,867 standard cells after scan
stitching, the figure of release 1.0 in section 9.11, and a second build
of the top in another checkout wrote the same placed DEF byte for byte.

``scripts/repair_groups.py`` compares the placed netlist with the netlist
of the scan swap stage, which is synthesis with the scan twins in place.
Every cell that the placed netlist adds must be a buffer or an inverter.
Each is traced upstream through buffers and inverters to the driver of
its tree, a port or the output of any other cell, and the tree is given
the first group below that it meets. The loads of a tree are its loads
past every buffer and inverter of synthesis.

==========================  ===============================================================
Group                       Tree
==========================  ===============================================================
scan enable                 driven by ``scan_en``
resets                      driven by ``rst_n``, ``presetn`` or a reset stage flop, or
                            with most loads on reset pins or a tile's ``rst_n``
clock-gate enables          a load on a clock gate's enable (the top has no clock gate)
command                     a load on a tile's ``cmd_*`` pin, or a cone that ends only there
broadcast                   a load on a tile's ``bc_data`` pin, driven by ``u_rbn.bc_q``,
                            or a cone that ends only at ``u_rbn.bc_q``
SRAM address and data       a load on an SRAM input, driven by an SRAM or a read-data
                            capture flop, or a cone that ends only at SRAM inputs
reduction partial sums      driven by a tile's ``ps_*`` pin or a register of
                            ``u_rbn.capture_*`` or the adders, or a cone fed only by them
other                       every other tree
==========================  ===============================================================

A resized cell is one that keeps its name under another master, and a
removed cell one of synthesis that placement took out. The span of a tree
is the distance from its driver to its farthest load, along x and y. The
script stops with status 1 on an input that it cannot read or on a name
pattern of its groups that matches nothing in the netlist. It did so on
three inputs made bad on purpose:

.. code-block:: text

   $ python3 scripts/repair_groups.py --def build/checks/repair_groups_bad/half.def
   repair_groups: build/checks/repair_groups_bad/half.def ends before END DESIGN
   $ python3 scripts/repair_groups.py --reference .../renamed_launch.v --placed .../renamed_launch_placed.v
   repair_groups: group list is stale:
     broadcast: instance 'u_rbn.bc_q[*' matches nothing
   $ python3 scripts/repair_groups.py --placed build/checks/repair_groups_bad/cut.v
   repair_groups: build/checks/repair_groups_bad/cut.v: unexpected end of file

The first is the placed DEF cut in half, the second both netlists and the
DEF with ``u_rbn.bc_q`` renamed, and the third the placed netlist cut at
two thirds. Figures below for trees of one kind of driver are sums over
the script's tree listing (``--trees 100000``), taken by driver name.

3. Results
==========

Placement added 18,485 buffers and inverters, resized 6,070 cells and took
out 804 of synthesis (800 in global placement, and four buffers behind
the ties of the top's scan outputs at stitching). The added cells fall
into the groups below.

=============================  ======  =========  ======  =====  =======  ================
Group                          Trees   Trees hit  Added   Share  Resized  Median span (um)
=============================  ======  =========  ======  =====  =======  ================
broadcast words                1,315   751        1,916   10.4%  302      87
command word and lane enables  42      42         361     2.0%   0        2,239
SRAM address and data          1,594   1,126      2,299   12.4%  305      293
reduction partial sums         9,371   3,739      5,147   27.8%  1,492    51
resets                         32      11         87      0.5%   5        538
scan enable                    1       0          0       0.0%   0        -
clock-gate enables             0       0          0       0.0%   0        -
other                          22,701  5,071      8,675   46.9%  3,966    62
total                          35,056  10,740     18,485  100%   6,070
=============================  ======  =========  ======  =====  =======  ================

No group is large because its drivers are far from their loads. The two
largest, other and the reduction, grow on short trees (median span 62 um
and 51 um). Of the reduction's cells, 4,152 sit on trees inside the
four-input adders, 527 on those of the capture registers and 468 on the
tiles' partial-sum outputs. The other group's cells are in the pivot unit
(2,852), the sequencer (1,467), the host interface (1,021) and trees fed
from several units (2,420), and its largest trees are nets of 160 to 288
loads that feed logic. The command trees are long, but all 42 of them take
361 cells. Of the 9,130 added inverters, 3,292 drive one added inverter and
nothing else, a pair that does the work of one buffer.

With the placement parasitics every path meets timing by far. The worst
setup slack at ss_100C_1v60 is +7.140 ns, so the cells serve the 0.5 ns
slew limit and the load limits rather than delay. One broadcast bit runs to
the farthest tile through ten added cells (``report_checks -through
u_tile0/bc_data[16]`` on the placed database):

.. code-block:: text

   Startpoint: u_rbn.bc_q[16]$_DFF_P_
   Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
     0.280    0.791    0.791 ^ u_rbn.bc_q[16]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
     0.083    0.158    0.949 v rebuffer3778/Y (sky130_fd_sc_hd__inv_4)
     0.486    0.404    1.353 ^ rebuffer3781/Y (sky130_fd_sc_hd__inv_4)
     ...
     0.379    0.461    3.880 ^ rebuffer3779/X (sky130_fd_sc_hd__buf_4)
                               6.568   slack (MET)

The tiles' ``bc_data`` and ``cmd_*`` pins lie on each tile's north edge
(y 726.7 um), at x 676 to 842, 1,387 to 1,554, 2,099 to 2,265 and 2,810
to 2,977 um, and the same pin of ``u_tile0`` and ``u_tile3`` lies 2,135 um
apart, so no driver place makes a tree that reaches all four short. The
placed launch registers sit as listed below (origins, medians in um). The
broadcast launch registers are spread from the datapath band into the
access channel between the SRAM rows, and the command launch registers
sit over the pins of ``u_tile3``, at the east end of the row. The capture
registers of the tiles' partial sums sit in the datapath band over their
tiles.

======================  =====  ======================  =====================
Registers               Count  Run top-place-1         Run top-fence-1
======================  =====  ======================  =====================
``u_rbn.bc_q``          64     x 1,652, y 1,015        x 1,772, y 758
                               (y 801 to 1,621)        (y 731 to 778)
``u_seq.t_data``        33     x 2,916, y 794          x 1,888, y 760
``u_seq.t_ctl``         9      x 2,566, y 972          x 1,867, y 764
======================  =====  ======================  =====================

4. Trial: launch registers fenced over the row's middle
========================================================

Run top-fence-1 put the 106 registers that drive a tile's
``bc_data`` or ``cmd_*`` pin into a region over the middle of the pins'
span, 20 rows tall and sized for their scan twins at a quarter of its
area (x 1,723.6 to 1,928.8 um, y 726.7 to 781.1 um). Its change is kept
as ``runs/ipm_top_place_fence.patch``, which was applied at commit 1c51d12
in a second checkout and built there with ``make place-ipm_top``. The scan
swap makes each twin as a new instance, which drops the flop's region, so
the patch also has the swap give the twin the region of its flop. Without
that, the region is left empty. The counts are listed below, before the
fence (run top-place-1) and after it (run top-fence-1), with spans in um.

=============================  ============  ===========  ===========  ==========
Group                          Added before  Added after  Span before  Span after
=============================  ============  ===========  ===========  ==========
broadcast words                1,916         2,092        87           89
command word and lane enables  361           431          2,239        1,185
SRAM address and data          2,299         2,300        293          287
reduction partial sums         5,147         5,224        51           51
resets                         87            79           538          540
other                          8,675         8,736        62           64
total added                    18,485        18,862
resized                        6,070         5,877
standard cells placed          54,867        55,223
standard-cell area (um2)       471,441       470,793
worst setup slack, ss (ns)     +7.140        +8.135
worst hold slack, ff (ns)      +0.064        +0.101
=============================  ============  ===========  ===========  ==========

The fence placed the registers as intended and halved the command trees'
span, but the cells moved rather than went away. The 64 ``u_rbn.bc_q``
trees took 800 cells before and 795 after, because each must still reach
both ends of the tile row. The other broadcast trees, the select logic in
front of them and its registers, now pulled south, took 1,297 against
1,116. The command trees took 431 against 361, and the sequencer's wires
into the command launch registers took 65 against 3. The groups that the
fence does not touch moved by up to 77 cells (reduction), so a change of
that size can come from the disturbed placement alone, and only the
broadcast figure is clearly above it. The fence is not kept.

5. Not checked
==============

Both runs stopped at placement, and the flow's checks of the placed
database passed in each. No clock tree, routing or sign-off was run, so
the slack figures are placement estimates. Each setting was placed once. The groups follow from net structure and register names, so
a combinational tree is counted by where its cone leads, and the other
group is not split further than by unit. The tile's own placement was
not broken down.
