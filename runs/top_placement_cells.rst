.. ===========================================================================
.. top_placement_cells.rst
.. The top's placement cells recovered at their causes
.. ===========================================================================

===========================================================
Top placement cells: slew limits and repairs at their cause
===========================================================

1. Causes
=========

In run top-place-1 (record ipm_top_place_groups, commit 1c51d12) the top
grew from 37,186 synthesized cells to 54,867 after scan stitching, 18,485 of
them buffers and inverters that timing-driven global placement added while
the worst placed setup slack was +7.14 ns. Two causes were found.

* The top's constraints held every net to 0.5 ns of slew, because the SRAM
  Liberty limits its address and mask pins to 0.04 ns, the end of its
  tables, and the timer takes pin limits only from Liberty. The cell
  library's own limit is 1.5 ns. The 0.5 ns limit bound every net of the
  top, so long and heavily loaded nets took repeaters that no SRAM pin
  needed.
* The placer's timing-driven rounds repair design rules on unfinished
  placements, whose wires are long, and kept those cells. A repair at the
  first round added 6.7% of the cell area at once, and the wire length then
  doubled while the placer spread the new cells.

2. Fixes
========

The fixes are listed below with their commits.

=======  =====================================================================
Commit   Change
=======  =====================================================================
f7d85a6  The run-time copy of the SRAM Liberty holds the address and mask
         pins to 0.5 ns, the SRAM library's own default limit, in place of
         removing them. Sign-off reads the same copy for the macro. The
         design-wide limit of both constraint files and the macro pin
         listing are removed, so every other net keeps the cell library's
         limits.
4cbea28  The copy also gives the SRAM's data, select, write and clock
         inputs, which carry no limit of their own, the same 0.5 ns (design
         review DR-84): the timer applies the library default to outputs
         only.
965018e  The top's placer undoes its repairs after each timing-driven round,
         and the design rules are repaired once on the finished placement.
         The tile keeps its placer repairs: without them its routed setup
         slack fell from +0.637 ns to +0.229 ns.
=======  =====================================================================

``scripts/repair_groups.py`` now counts the tie cells that design repair
splits off an overloaded tie, and expects the top's clock-gate enables,
which the gated RTL has.

3. Results
==========

Run top-place-1 is the build of commit 1c51d12 (release 1.1's layout
inputs). Run top-place-2 is the placed top of commit 9f0ae43, with every
held register group gated and the sequencer of commit 7796766. Both were
read with ``python3 scripts/repair_groups.py`` on their placed databases.
Added counts are buffers and inverters, spans are medians in um.

=============================  ============  ===========  ===========  ==========
Group                          Added before  Added after  Span before  Span after
=============================  ============  ===========  ===========  ==========
broadcast words                1,916         527          87           596
command word and lane enables  361           116          2,239        1,810
SRAM address and data          2,299         749          293          556
reduction partial sums         5,147         461          51           566
resets                         87            56           538          342
clock-gate enables             0             6            -            682
other                          8,675         570          62           533
total added                    18,485        2,485
of them inverters              9,130         0
inverter pairs                 3,292         0
tie cells added                0             24
resized                        6,070         260
standard cells placed          54,867        36,159
standard-cell area (um2)       471,441       339,249
worst setup slack, ss (ns)     +7.140        +7.330
=============================  ============  ===========  ===========  ==========

Of the reduction's 5,147 cells before, 4,152 sat inside the four-input
adders on short trees. None of the adders' trees took a cell after the
change: the reduction's 461 sit on the trees that run from the tiles'
partial-sum pins to the capture registers and from the sums to the
broadcast, with a median span of 566 um. The inverter pairs came from the
placer's rounds, which buffered with inverters, and design repair on the
finished placement inserts buffers. The nets of 160 to 288 loads still
take their trees: the largest in run top-place-2 are a reset of 256 loads
(22 cells over 2,018 um), the ROM address bits ``u_seq.x_pc`` (224 to 439
loads, 7 to 14 cells each over about 1,100 um) and a select of 289 loads
(13 cells).

The tile's placement, which keeps its placer repairs, adds 1,611 cells to
its 22,504 after the scan swap (7.2%). The top adds 2,509 with the tie
cells, 7.5% of its 33,664. Every group's added cells lie on trees whose
median span is 340 um or more. The limits that force them are the cell
library's 1.5 ns of slew and its drive strengths' capacitance limits over
those wires, and the SRAM inputs' 0.5 ns on the SRAM address and data
group. No group was given a looser limit. A placement of commit f7d85a6
without any repair had 5,093 pins over the slew limit and 1,306 over a
capacitance limit.

4. Whole design
===============

The cells below are standard cells without taps and fill, counted in each
stage's netlist of the layouts of run release-1.2 (commit 1430466, whose
placement equals that of run top-place-2), beside those of run
release-1.0.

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

With four tiles, the whole design holds 144,488 cells as placed against
162,010 in release 1.0. The top's clock stage now adds 4,816 cells. Its
log gives 1,467 clock tree buffers, 198 port buffers, 393 and 301
design-rule buffers (before the tree, and on the case inputs' trees),
2,310 buffers of the setup repair, which found 497 endpoints under its
0.05 ns margin once the clock was propagated and removed 738 buffers, and
254 hold buffers. Global routing adds 2,346, among them 189 design-rule
buffers, 546 of the setup repair (382 removed), 809 hold buffers, 155
antenna diodes and 89 antenna repeaters. The remainder of both steps was
not traced, and neither step was broken down by group.

5. Not checked
==============

The group figures rest on net structure and register names, as in record
ipm_top_place_groups. The clock stage's and global route's cells were not
grouped. The setup repair at the clock stage was not traced to its paths.
Each setting was placed once.
