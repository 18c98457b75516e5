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

**The design is not signed off, and release 1.1 is still the released
design.** Release 1.1 is commit 0db75f3; the releases and their commits are
listed in `runs/README.rst`. Built from a clean checkout with `make signoff`,
the tile ends SIGNOFF PASS and the top SIGNOFF OPEN with one open check: the
longest iteration takes 20,766 cycles against the 7,000 that the
requirements set.

The work toward the iteration followed attempt 10, the correction solve
(program chapter, section 7.8), whose element schedule takes 6,369 cycles
an iteration. It has an instruction set of its own with load and store
streams (program chapter, sections 7.9 to 7.9.10, on the datapath of
section 3.9 of the datapath chapter), reviewed as DR-55 to DR-68 and
DR-72 to DR-79 with their fixes, a cycle-exact instruction-set simulator
with 77 feature tests (`model/iss2.py`, `model/test_iss2.py`) and a
program of 698 instructions (`model/program2_solve.py` and the parts it
puts together) that runs whole solves in the simulator from the load
image to HALT, costate pass included. Every word of every solve equals
the FP32 model of the same operation order
(`model/test_program2_solve.py`). With two stages in flight in every
loop its longest full-size iteration takes 11,665 cycles (attempt 11,
commit a917b98) and, after one further round that cut the added cycles
by cause, 10,664 (attempt 12, commit 55430a2), measured by
`model/iteration_causes.py` (records `runs/iteration_attempt_11.rst` and
`runs/iteration_attempt_12.rst`). That is over 7,700, the figure up to
which the new RTL would still have gone ahead, so the correction solve
ends at the model: no RTL, clock gating, trial layout or RTL freeze of it
was made, release 1.1 stays the released design, and the iteration stays
listed in `signoff/pending`. The cause is recorded as DR-80 and DR-81:
3,435 elements of loads, passes and stores an iteration still issue
alone, and a factor stage issues 579 elements against the element
schedule's 366 issue slots. A pass path of its own and 136
register-file words a PE, tried as what-ifs of the simulator, give at
best 10,587 cycles (`runs/what_if_pass_path_and_words.rst`).

## Targets and results

Every figure below is from run release-1.1 (commit 0db75f3, record
`runs/release_1_1.rst`), made from a clean checkout with an empty build
folder: the whole sign-off of each level, then the project's own checks.
Its layout is that of release 1.0 (commit 84963ca, record
`runs/release_1_0.rst`), and every layout, timing and clock figure of the
two runs is equal. Later commits change no RTL, constraint, layout script,
program ROM or test case of the released design. They add documents, run
records, the element schedule model with its probes, the double-precision
check and the FP32 model of the correction solve, its instruction set,
simulator and program with its iteration figures, a breakdown of the cells
that placement adds at the top, and the reset-point check of the case
generator.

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
DR-1 to DR-83, with DR-19, DR-25 to DR-28, DR-30 to DR-42, DR-44 to
DR-51, DR-53, DR-54, DR-66, DR-69 to DR-71 and DR-80 to DR-83 open), a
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
  with the bench run `targets`. The correction solve's program takes
  10,664 cycles an iteration in the simulator (attempt 12), over 7,700,
  so it ended at the model. What-ifs of a pass path and more
  register-file words give at best 10,587 (DR-80, DR-81), so a further
  formulation must issue fewer elements a stage.
  DR-25 to DR-28 and DR-30 to DR-54 stay open with the formulation, except
  DR-43 and DR-52, closed by the costate pass.
- DR-69: with the program's operation order, 8,3,10 at TOL 1e-7 ends
  converged 3.3e-2 from the reference solve, where release 1.1 stops
  with a pivot error (program chapter, section 7.9.7). Its P(k) keeps
  3.9e-6 of a diagonal of A'PA + Q + D, against at least 0.16 on the
  other problems of the survey (`model/pivot_ratio_probe.py`), so a test
  of that ratio would stop it; not made.
- The top's own logic with the new datapath and a program table of 450
  instructions would exceed the size check's ceiling of 48,000 cells by
  about 3,000 (datapath chapter, section 3.9.5), so the program has a size
  budget of 300 instructions. The program takes 698 (DR-71).
- Clock gating throughout: the released RTL gates only the register-file
  words. A trial that gates every held register group (record
  `runs/clock_gating_1.rst`, with its patch) keeps the function and passes
  the tile's checks, but the top's mutant check falls to 76.7% against
  85%, so it is not applied.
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
    make model-test  # the models, the correction solve's simulator and program
    python3 model/iteration_causes.py   # its longest iteration by phase and cause

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Keep the default thread count (`THREADS=4`),
because it is part of every stage's inputs, so another value rebuilds every
stage. `SIGNOFF_THREADS` sets only how many checks sign-off runs side by
side.
