# Ermenek-IPM

Ermenek-IPM is the FP32 interior-point QP solver of a model-predictive-control
ASIC: Mehrotra predictor-corrector iterations with a backward Riccati
factorization, for box-bounded, time-varying problems of up to 8 states,
4 inputs and 10 stages. It is built in sky130 (sky130_fd_sc_hd and six
sky130_sram_2kbyte_1rw1r_32x512_8 macros) as the top level `ipm_top`, which
holds four copies of one hardened tile `ipm_tile`, with `clk` at 83.33 MHz and
an APB3 port on `pclk` at 40 MHz. The specification is in `doc/` (start at
`doc/overview.rst`), the integration datasheet in `doc/integration.rst`.

![ipm_top, routed](doc/images/ipm_top_routed.png)

**The design is not signed off.** Release 1.1 is commit 0db75f3; the
releases and their commits are listed in `runs/README.rst`. Built from a
clean checkout with `make signoff`, the tile ends SIGNOFF PASS and the top
SIGNOFF OPEN with one open check: the longest iteration takes 20,766 cycles
against the 7,000 that the requirements set. Attempts 1 to 7
(`runs/iteration_attempt_1.rst` to `_7.rst`) changed the schedule and the
datapath of one formulation and reached 11,952 cycles at best, and that
formulation cannot go below 9,031. Attempt 8 (`runs/iteration_attempt_8.rst`,
program chapter, section 7.7) is a new formulation that keeps P(k) in the
PEs by row, measured as an element schedule (`model/formulation.py`) with
eight-input sums and a broadcast word for each tile and lane, among other
datapath changes. It took 6,381 cycles an iteration, and 6,982 once its
review (DR-30 to DR-43) booked captures, SRAM writes and live stages as
the datapath can take them (`model/formulation_probe.py`). That misses the
6,500 cycles that the phase budgets sum to, and the waits of a real program
would add more, so attempt 8 is recorded as a miss. Attempt 9
(`runs/iteration_attempt_9.rst`) folds the update pass into the factor
sweep and takes 6,824 cycles under the same rules, still a miss. Attempt 10
(`runs/iteration_attempt_10.rst`, program chapter, section 7.8) solves the
corrector as a correction to the affine point and keeps three stages of a
vector phase in flight. Under the rules of its own review (DR-44 to DR-54)
it takes 6,369 cycles, or 6,293 with a shorter form of one term, but its
corrector sweeps take 1,614 (1,538) cycles against their budget of 1,500,
so it misses too. These are the three formulation-level attempts that the
plan allows, so the 7,000-cycle iteration stays unmet, with 20,766 cycles
in the released design, and release 1.1 stays the released design. No
program of any of them exists, no figure of the bench has changed, and the
iteration stays listed in `signoff/pending`.

## Targets and results

Every figure below is from run release-1.1 (commit 0db75f3, record
`runs/release_1_1.rst`), made from a clean checkout with an empty build
folder: the whole sign-off of each level, then the project's own checks.
Its layout is that of release 1.0 (commit 84963ca, record
`runs/release_1_0.rst`), and every layout, timing and clock figure of the
two runs is equal. Later commits change no RTL, constraint, layout script,
program or test case. They add documents, run records, the element schedule
model with its probe, the double-precision check and the FP32 model of the
correction solve, and the reset-point check of the case generator.

| Target | Limit | Measured | Source in release-1.1 |
|---|---|---|---|
| Longest full-size iteration | 7,000 cycles | 20,766 cycles (miss, listed) | bench workload, both levels |
| Solution against the reference model | bit for bit | 12 of 12 bench runs pass | bench, top |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile sign-off |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, goals open | top sign-off |
| Top setup slack, ss_100C_1v60 | >= 0 | +0.617 ns | top sign-off |
| Top hold slack, ff_n40C_1v95 | >= 0 | +0.093 ns | top sign-off |
| Tile setup and hold slack | >= 0 | +0.381 ns (ss), +0.116 ns (ff) | tile sign-off |
| Flat setup and hold, both levels, func and shift | >= 0 | +0.378 ns setup, +0.093 ns hold; each of u_tile0 to u_tile3 +0.378 ns and +0.127 ns at its registers | flat timing |
| Clock insertion, whole `clk` domain | <= 6.0 ns | 5.371 to 5.782 ns (ss) | clock report |
| Clock skew, whole `clk` domain | <= 0.7 ns | 0.411 ns (ss), 0.169 ns (ff) | clock report |
| Tile clock pins | 3.0 ns +-0.1 ns | 3.077 to 3.095 ns (ss) | clock report |
| Starting utilization, tile and top | 52%, 46% | 52.07%, 46.00% | floorplan checks |
| Channels between tiles | <= 40 um | 39.69 um | floorplan check, top |
| Hold buffers | < 8% of cell area | 0.26% (tile), 0.57% (top) | hold-buffer checks |
| DRC with the density deck, LVS, antennas | clean | clean at both levels | both sign-offs |
| rtl check | proved | 6 of 6 (tile), 7 of 7 (top), a few compare points by random cycles | both sign-offs |
| Line and branch coverage | 90% | 98.43% and 97.59% (top), 100% and 100% (tile) | both sign-offs |
| Mutants caught, all and control | 85%, 70% | 86.7% and 90% (top), 100% and 90% (tile; 86.7% and 85% by the top-level bench alone) | both sign-offs |
| Full-size load words | distinct where the format allows | 1,696 free words distinct, 481 fixed words at their values, in each full-size load | targets run |
| Static IR drop | 1.0% tile, 2.0% top | 0.007% (tile), 0.685% (top) | both sign-offs |
| Power on the workload | - | 15.42 mW (tile), 194.1 mW (top, 137.4 mW in the SRAMs) | both sign-offs |
| Bench runs together | under 40 s | 42 s inside the whole sign-off with other jobs on the machine (miss); 30.1 s inside a second whole sign-off of the same clone on a quiet machine, 34.0 s alone | top sign-off, bench |
| Cells as placed | about 86,000 | 162,010 (4 x 25,247 + 61,022) (miss) | both sign-offs |

## Closed and open

Closed: the specification with its review table (`doc/design_review.rst`,
DR-1 to DR-54, with DR-19, DR-25 to DR-28 and DR-30 to DR-54 open), a
bit-exact reference model and instruction-set simulator, the full RTL, the
top-level testbench and the tile's own bench, both levels placed,
clock-tree built, routed and merged to GDS, the whole sign-off of both
levels, flat timing per tile, the clock report, the hand-off views, the
four-state reset and reset-order check, the scan-shift simulation, the
load-image check of the full-size loads, and the RTL freeze at commit
765b698 (physical chapter, section 9.10). DR-20 is closed: the reset_clk
runs start a solve again without a load after `rst_n` in mid-solve. DR-29
is closed: the case generator checks that the testbench's two fixed clk
reset points fall in the prologue and the factor sweep (`make
test-reset-phases`, run in CI).

Open:

- The 7,000-cycle iteration (20,766 cycles, DR-19), in `signoff/pending`
  with the bench run `targets`. Three formulations miss their phase
  budgets as element schedules under the rules of their reviews: attempt
  8 at 6,982 cycles, attempt 9 at 6,824 and attempt 10 at 6,369, whose
  corrector sweeps take 1,614 cycles against 1,500. Attempt 10's FP32
  values match a dense double-precision direction within 1.7e-7
  (`model/formulation_values.py`), and it converges 1.2e-2 from the
  reference on one survey problem (8,3,10 at TOL 1e-7, program chapter
  7.8). No program, instruction set, RTL or layout of any of them exists.
  DR-25 to DR-28 and DR-30 to DR-54 stay open with the formulation, the
  model fixes of DR-45 to DR-49 and DR-54 applied in the probe.
- The bench runs took 42 s together inside the whole sign-off of
  release-1.1, against 40 s, while other jobs ran on the machine. A second
  whole sign-off of the top on the same clone, on a quiet machine and
  stopped after its bench check, gave 30.1 s and no note, so the figure
  depends on the machine's load (verification chapter, section 8.4).
- Cells as placed are about twice the planned 86,000. The specification's
  planned sizes are corrected with a breakdown by unit (physical chapter,
  section 9.11).
- Five of the tile's mutants that only its own bench catches change
  nothing that the program can show at the ports (verification chapter,
  section 8.6).
- Every path through an SRAM is timed on the macro's typical view with a
  derate, so those figures are estimates. The kit's density deck bounds
  each metal from above over the whole die, and has no minimum and no
  windows.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.

## Hand-off views

`make views` builds, for `ipm_tile` and `ipm_top`, the GDS (the top's
merged with the tiles and SRAMs), the LEF abstract, Liberty at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, netlists with and without
supply pins, SPEF at the three corners and the SDC of modes `func` and
`shift`, in `build/LEVEL/views/`. None of them is committed. Section 10.8
of the integration datasheet lists them.

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, as well as Verilator,
OpenROAD, KLayout and Python 3 with NumPy.

    make ci          # the test command that CI runs (.ci/run)
    make signoff     # both levels to GDS, the whole sign-off of each, and the own checks
    make views       # the hand-off views of both levels
    make bench-targets

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Keep the default thread count (`THREADS=4`),
because it is part of every stage's inputs, so another value rebuilds every
stage. `SIGNOFF_THREADS` sets only how many checks sign-off runs side by
side.
