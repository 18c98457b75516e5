.. ===========================================================================
.. README.rst
.. Run table of both levels
.. ===========================================================================

==========
Runs
==========

Releases
========

Each release is named by the commit that it was built from. The releases
are listed below with the record of their run.

=======  ========  ===================  ======================================
Release  Commit    Record               Verdicts
=======  ========  ===================  ======================================
1.0      84963ca   release_1_0          tile SIGNOFF PASS, top SIGNOFF OPEN
1.1      0db75f3   release_1_1          tile SIGNOFF PASS, top SIGNOFF OPEN
1.2      1430466   release_1_2          tile SIGNOFF PASS, top SIGNOFF OPEN
1.3      dc46963   release_1_3          tile SIGNOFF PASS, top SIGNOFF OPEN
1.4      acb9776   release_1_4          tile SIGNOFF PASS, top SIGNOFF OPEN
=======  ========  ===================  ======================================

Release 1.4 is the released design. Its record says how to build it again
at its commit. Record clock_gating_1 keeps the trial that gates every held
register group, with its patch. It was applied at commit 5b39e74, and
record clock_gating_2 gives the gated design as laid out.

Run table
=========

Each run that decided something has a row below and, where it changed the
design or the flow, a short record beside this file. Slack is the worst
setup slack at ss_100C_1v60 in mode func, and hold the worst hold slack at
ff_n40C_1v95, both in ns. Area is the standard-cell area in um2.

==============  ========  =====  ================  ======  =====  ======  ========  =====  =======  ======
Run             Commit    Level  Stage reached     WNS     TNS    Hold    Overflow  DRC    Area     Cells
==============  ========  =====  ================  ======  =====  ======  ========  =====  =======  ======
tile-place-1    c00a011   tile   global placement  +1.080  0      -0.005  n/a       n/a    278866   19333
tile-route-1    0a152f0   tile   whole sign-off    +0.775  0      +0.099  0         0      327540   20314
tile-route-2    294de09   tile   whole sign-off    +0.674  0      +0.093  0         2      297407   25387
top-first-pass  0a1f373   top    whole sign-off    +0.629  0      +0.103  0         7      524001   63879
tile-route-3    39d1806   tile   whole sign-off    +0.381  0      +0.116  0         0      298452   25247
top-route-2     43e879a   top    whole sign-off    +0.854  0      +0.105  0         0      522352   63431
top-route-3     3fde331   top    partial sign-off  +0.621  0      +0.037  0         n/a    n/a      n/a
top-trunk-4     36bd41f   top    partial sign-off  +0.521  0      +0.098  0         0      512550   n/a
top-route-4d    a7fbdc9   top    partial sign-off  +0.617  0      +0.093  0         n/a    n/a      n/a
release-rc1     dfe29ac   tile   whole sign-off    +0.381  0      +0.116  0         0      298452   25247
release-rc1     dfe29ac   top    whole sign-off    +0.617  0      +0.093  0         0      515778   61022
release-1.0     84963ca   tile   whole sign-off    +0.381  0      +0.116  0         0      298452   25247
release-1.0     84963ca   top    whole sign-off    +0.617  0      +0.093  0         0      515778   61022
release-rc2     b3497b9   tile   whole sign-off    +0.381  0      +0.116  0         0      298452   25247
release-rc2     b3497b9   top    whole sign-off    +0.617  0      +0.093  0         0      515778   61022
release-1.1     0db75f3   tile   whole sign-off    +0.381  0      +0.116  0         0      298452   25247
release-1.1     0db75f3   top    whole sign-off    +0.617  0      +0.093  0         0      515778   61022
top-place-1     1c51d12   top    global placement  +7.140  0      +0.064  n/a       n/a    471441   54867
top-fence-1     (local)   top    global placement  +8.135  0      +0.101  n/a       n/a    470793   55223
tile-route-4    541e795   tile   whole sign-off    +0.815  0      +0.078  0         0      298616   25200
top-place-2     9f0ae43   top    global placement  +7.330  0      +0.096  n/a       n/a    339249   36159
top-route-5     (local)   top    routed check      -0.077  -0.08  -0.004  0         n/a    n/a      48429
top-route-6     (local)   top    ECO               n/a     n/a    n/a     0         n/a    n/a      n/a
top-route-7     541e795   top    routed check      +0.219  0      +0.022  0         n/a    n/a      48786
top-route-8     (local)   top    global route      n/a     n/a    n/a     1         n/a    n/a      n/a
top-route-9     9f0ae43   top    whole sign-off    +0.855  0      +0.087  0         0      393561   43878
top-route-10    510a63a   top    routed check      +0.715  0      +0.100  0         n/a    n/a      43698
release-1.2     1430466   tile   whole sign-off    +0.815  0      +0.078  0         0      298616   25200
release-1.2     1430466   top    whole sign-off    +0.900  0      +0.096  0         0      389779   43688
top-route-11    see note  top    partial sign-off  +0.660  0      +0.077  0         n/a    n/a      43714
top-route-12    7221348   top    whole sign-off    +0.660  0      +0.077  0         0      390970   43714
top-route-13    4583b54   top    whole sign-off    +0.729  0      +0.085  0         0      391980   44345
release-1.3     dc46963   tile   whole sign-off    +0.815  0      +0.078  0         0      298616   25200
release-1.3     dc46963   top    whole sign-off    +0.729  0      +0.085  0         0      391981   44345
top-route-14a   6922163   top    finish (failed)   n/a     n/a    n/a     13 (ECO)  n/a    n/a      n/a
top-route-14b   1ab4266   top    finish (failed)   n/a     n/a    n/a     13 (ECO)  n/a    n/a      n/a
top-route-14c   5625e33   top    partial sign-off  +0.633  0      +0.083  0         n/a    n/a      n/a
top-route-14d   b5d62f0   top    partial sign-off  +0.288  0      +0.081  0         n/a    n/a      n/a
release-1.4     acb9776   tile   whole sign-off    +0.815  0      +0.078  0         0      298616   25200
release-1.4     acb9776   top    whole sign-off    +0.288  0      +0.081  0         0      386089   43538
==============  ========  =====  ================  ======  =====  ======  ========  =====  =======  ======

Notes on the rows:

* tile-place-1: placement timing uses the platform's wire parasitics for
  every corner. The hold figure is an input port before any repair. The
  cell count is after placement (17,917 at synthesis).
* tile-route-1: whole sign-off run of the routed tile, verdict FAIL on the
  checks that run the top testbench, which was not finished (record
  ipm_tile_first_pass). Hold at ff, both modes.
* tile-route-2: register-file read trees as cases (record
  ipm_tile_route_2). Slack from the flow's routed reports; the DRC count is
  that of its whole sign-off run, which found two npc.2 markers.
* top-first-pass: the planned clock trunk and the first whole run of the
  top (record ipm_top_first_pass).
* tile-route-3: drive-0 cells kept out (record ipm_tile_route_3). Figures
  from its whole sign-off run. The commit is the one that holds the
  layout's inputs; the layout was rebuilt unchanged at later commits.
* top-route-2: SRAM keep-outs and slew repair on the routed wires (record
  ipm_top_route_2). Figures from its whole sign-off runs; the recorded one
  ended OPEN with 28 checks passed (rtl, marked tool:, and the iteration
  goal open).
* top-route-3, top-trunk-4 and top-route-4d: trials of the re-timed resets,
  the scan enable repaired before routing, the tile clock pins at their
  plan and the 451-word program (record ipm_top_route_4). Figures from
  partial sign-off runs; top-trunk-4's DRC and area are from its partial
  run of the layout checks.
* top-place-1 and top-fence-1: the cells that placement adds, by net
  group, and a trial with the broadcast and command launch registers fenced
  over the middle of the tile row, which was not kept (record
  ipm_top_place_groups, patch ipm_top_place_fence). Slack from the placed
  database's reports on placement parasitics; cells and area are standard
  cells after scan stitching.
* tile-route-4 to top-route-10: both levels with every held register
  group gated, the SRAM inputs alone held to 0.5 ns and the top's design
  rules repaired on the finished placement (records clock_gating_2,
  top_placement_cells, tile_gating_path and sequencer_gating). Slack of
  the routed checks is the flow's own extraction; cells are those of the
  routed summary. tile-route-4 ended its whole sign-off with the record
  check alone failed, its figures being new. top-route-5 missed setup in
  the square root and hold by 0.004 ns, which the ECO now repairs.
  top-route-6 repaired hold with a 0.10 ns margin, put in 1,435 hold
  buffers and failed the ECO's slew check. top-route-8 ended global
  routing with one congested edge at an SRAM corner (twice). top-route-9's
  whole sign-off failed on mutants (23 of 30), on presetn meeting logic
  with no buffer, and on the tile's record and the top's record; its clock
  report put the tile pins at 3.084 to 3.120 ns. top-route-10 fixed the
  last two (commits 8187992 and 510a63a) and was not signed off.
* top-route-11 to top-route-13: the top with the repeated four-way split,
  the SRAM inputs held to 0.15 ns with a driver at each pin edge, and
  ``scan_en`` timed in shift (record ipm_top_route_13), on the tile layout
  of release 1.2, whose whole sign-off with the new shift constraints
  failed only its record check. top-route-11 was made from the working
  tree that became commits dfcf1c6 to 7221348 and signed off in part (the
  timing checks, four times while the shift constraints were settled); its
  layout equals top-route-12's. Slack is the sign-off's. top-route-12 and
  top-route-13 failed only their record and levels checks, on new figures,
  with mutants and goals open and listed. top-route-13 adds the fixes of
  DR-88 and DR-89.
* top-route-14a to top-route-14d: the top with the mended host, program
  and SRAM check (record ipm_top_route_14), on the tile layout of release
  1.3, whose inputs did not change. 14a and 14b stopped in the finish
  stage's ECO with 13 gcell edges over capacity (commit 5625e33 mends the
  ECO), 14c failed the crossing check on a chain that ended on a reset
  capture flop (commit b5d62f0), and 14d passed the timing, electrical,
  crossing, clock and exception checks. Slack is the sign-off's.
* release-1.4: both levels from a clean checkout by ``make signoff``,
  ``make views`` and ``make sram-slew-ipm_top`` (record release_1_4). The
  tile ended SIGNOFF PASS, the top SIGNOFF OPEN with the iteration goal and
  the mutant bar open, both listed, and every step of ``make signoff``
  passed. Its top layout equals that of top-route-14d in slack.
* release-1.3: both levels from a clean checkout by ``make signoff``,
  ``make views`` and ``make sram-slew-ipm_top`` (record release_1_3). The
  tile ended SIGNOFF PASS, the top SIGNOFF OPEN with the iteration goal and
  the mutant bar open, both listed, and every step of ``make signoff``
  passed.
* release-1.2: both levels from a clean checkout by ``make signoff`` and
  ``make views`` (record release_1_2). The tile ended SIGNOFF PASS, the top
  SIGNOFF OPEN with the iteration goal and the mutant bar open, both
  listed, and every step of ``make signoff`` passed.
* release-rc1 and release-1.0: both levels from a clean checkout by
  ``make signoff`` and ``make views`` (record release_1_0), the second after
  bench and check changes only, with equal figures. The tile ended SIGNOFF
  PASS, the top SIGNOFF OPEN with 28 checks passed and the iteration goal
  open.
* release-rc2 and release-1.1: the same commands on the layout of
  release-1.0 with the density deck in both sign-offs, the first before
  and the second after the bench changes of record release_1_1, whose
  figures are the recorded ones in ``signoff.csv``. Both ended with every
  step of ``make signoff`` passed.

The records iteration_attempt_1 to iteration_attempt_10 hold the attempts on
the cycle count of a full-size iteration. Attempts 1 to 7 are measured by
the reference model and the instruction-set simulator, not by layout runs.
Attempts 6 and 7 keep their changes to the model as patches, each with a
script that reproduces its figures. Attempts 8 to 10 are new
formulations, measured as element schedules by ``model/formulation.py``
and, under the rules of their review, by ``model/formulation_probe.py``,
with no program. All three miss their phase budgets under the rules of
their reviews. Record iteration_attempt_10_loops schedules attempt 10's
element graph as stage loops (``model/modulo_probe.py``): 6,826 cycles an
iteration, 6,868 with the square root in the pivot chain. Record
correction_program_1 holds the first part of the program of that
formulation for its new instruction set (program section 7.9), the factor
sweep, run in the instruction-set simulator against the FP32 model.
Records factor_sweep_in_flight, vector_phases_in_flight and costate_pass
give its loops with two stages in flight and its costate pass. Record
iteration_attempt_11 measures the whole program's iteration by phase and
cause (11,665 cycles), and iteration_attempt_12 the further round (10,664
cycles), which is over 7,700, so the correction solve ends at the model
and release 1.1 stayed the released design. The file pivot_ratio_probe.txt
is the output of ``model/pivot_ratio_probe.py --survey`` for design review
DR-69. Record what_if_pass_path_and_words measures two datapath changes
as options of the simulator, not the design: at best 10,587 cycles.

Records clock_gating_2, tile_gating_path, sequencer_gating and
top_placement_cells give the clock gating of every held register group,
the two causes that it uncovered and their fixes, and the top's placement
cells before and after. Record release_1_2 is release 1.2, with its
console excerpt in release_1_2_signoff.txt.

Record cycle_registers_in_solve gives the bench's reads of SOLVE_CYCLES
and ITER_CYCLES while solves run (design review DR-97), with the copies
of the RTL that it was run on. It changed no layout.
