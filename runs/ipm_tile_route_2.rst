.. ===========================================================================
.. ipm_tile_route_2.rst
.. Tile with register-file read trees as cases
.. ===========================================================================

=============================================
Tile route 2: read trees as multiplexer cases
=============================================

1. Cause
========

The register-file read trees of tile-route-1 were built from instantiated
library mux4 cells. The simulator's build of the whole top then took
4 min 56 s (78.8 MB of generated C++), and the testbench ran at about 3,000
clk cycles a second, so the twelve bench runs took about five minutes. The
same build with the trees written as four-way cases took 20 s (5.7 MB).
Sign-off's bench, coverage and mutant checks rebuild and rerun the bench
many times, so the cells were taken out.

2. Change
=========

The read trees are written as cases on two address bits a level. Synthesis
at ss_100C_1v60 gives the figures below.

==========================  ================  ================
Figure                      tile-route-1      tile-route-2
==========================  ================  ================
Cells after synthesis       17,917            22,485
Cell area after synthesis   278,866 um2       235,008 um2
Outline at 52%              731.56 x 779.46   672.48 x 716.44
Placed cells                20,314            25,387
Setup slack, func, ss       +0.775 ns         +0.674 ns
Hold slack, ff              +0.099 ns         +0.093 ns
Clock insertion, ss, mean   2.267 ns          2.575 ns
==========================  ================  ================

The tile-route-1 column is from its whole sign-off run; the tile-route-2
column is from the flow's own routed reports, since its whole sign-off had
not run when this was written.

3. Routing
==========

The smaller outline holds more and smaller cells, and global routing with
the earlier layer adjustments ended with congested gcell edges around the
word clock gates. The tries are listed below. Placement density and cell
padding made it worse; smaller adjustments ended clean, and detailed
routing then finished with no violation.

=================================================  ===================
Setting                                            Congested edges
=================================================  ===================
adjustments 0.20, 0.20, 0.10, 0.10, density 0.66   22
same, density 0.60                                 24
adjustments 0.15, 0.15, 0.05, 0.05                 6
same, 200 congestion iterations                    6
adjustments 0.10, 0.10, 0, 0                       2
adjustments 0.20, 0.20, 0.10, 0.10, padding 1      63
adjustments 0.05, 0.05, 0, 0 (kept)                0
=================================================  ===================

4. Not checked
==============

The whole sign-off of this layout, the scan-shift simulation of its
netlist and its equivalence proof were not run when this record was
written.
