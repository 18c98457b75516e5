.. ===========================================================================
.. README.rst
.. Run table of both levels
.. ===========================================================================

==========
Runs
==========

Each run that decided something has a row below and, where it changed the
design or the flow, a short record beside this file. Slack is the worst
setup slack at ss_100C_1v60 in mode func, and hold the worst hold slack at
ff_n40C_1v95, both in ns. Area is the standard-cell area in um2.

==============  ========  =======  ================  ======  =====  ======  ========  =====  =======  ======
Run             Commit    Level    Stage reached     WNS     TNS    Hold    Overflow  DRC    Area     Cells
==============  ========  =======  ================  ======  =====  ======  ========  =====  =======  ======
tile-place-1    c00a011   tile     global placement  +1.080  0      -0.005  n/a       n/a    278866   19333
tile-route-1    0a152f0  tile     whole sign-off    +0.775  0      +0.099  0         0      327540   20314
==============  ========  =======  ================  ======  =====  ======  ========  =====  =======  ======

Notes on the rows:

* tile-place-1: placement timing uses the platform's wire parasitics for
  every corner. The hold figure is an input port before any repair. The
  cell count is after placement (17,917 at synthesis).
* tile-route-1: whole sign-off run of the routed tile, verdict FAIL on the
  checks that run the top testbench, which was not finished (record
  ipm_tile_first_pass). Hold at ff, both modes.
* tile-route-2: register-file read trees as cases (record
  ipm_tile_route_2). Figures from the flow's routed reports; DRC is the
  router's count.
