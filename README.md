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

**The design is not signed off.** Release 1.4 (commit acb9776) mends four
faults of release 1.3: `irq_done` lost when `presetn` cut the end-of-solve
word's handshake, `presetn` clearing the clk half of the crossings at any
point of a clk cycle, an absolute slack floor that let solutions of
problems in small units leave their boxes, and a simulation check that
stopped legal host writes to spare SRAM words (design review DR-91 to
DR-94). Only the top changed, and it was laid out again from its new
netlist. Built from a clean checkout with `make signoff`, the tile ends
SIGNOFF PASS and the top SIGNOFF OPEN with two open checks, both listed
in `signoff/pending`: the longest iteration takes 20,766 cycles against
the 7,000 that the requirements set, and the top's mutant check catches
23 of 30 against 85% (24 of 30 with the bench of commit 496c474). The releases and their commits are listed in
`runs/README.rst`, and release 1.4's record is `runs/release_1_4.rst`.

The iteration is not worked on in releases 1.2 to 1.4. The released program takes
20,766 cycles. The correction solve (program chapter, sections 7.8 to
7.9.11), a new formulation with its own instruction set, simulator and a
program of 698 instructions that runs whole solves equal to the FP32
model, takes 10,664 cycles an iteration in the simulator (attempt 12,
commit 55430a2), limited by loads, passes and stores that issue alone and
by the elements of a factor stage against its issue slots (DR-80, DR-81).
It was not built as RTL, and its review findings are findings of a
formulation that ends at the model.

## Targets and results

Every figure below is from run release-1.4 (commit acb9776, record
`runs/release_1_4.rst`), made from a clean checkout with an empty build
folder: the whole sign-off of each level, then the project's own checks.
Later commits change documents, run records and the bench (section below).

| Target | Limit | Measured | Source in release-1.4 |
|---|---|---|---|
| Longest full-size iteration | 7,000 cycles | 20,766 cycles (miss, listed) | bench workload, both levels |
| Solution against the reference model | bit for bit | 12 of 12 bench runs pass | bench, top |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, goals and mutants open | top sign-off |
| Die area | 481,100 um2 (tile), 8,912,000 um2 (top) | 481,015 um2, 8,911,947 um2 (outlines frozen at 765b698) | both sign-offs |
| Top setup slack, ss_100C_1v60 | >= 0 | +0.288 ns (the 12 ns bound from `rst_n` to a reset bypass) | top sign-off |
| Top hold slack, ff_n40C_1v95 | >= 0 | +0.081 ns | top sign-off |
| Tile setup and hold slack | >= 0 | +0.815 ns (ss), +0.078 ns (ff) | tile sign-off |
| Shift setup and hold, with `scan_en` timed | >= 0 | top +2.217 ns setup (on `scan_en`), +0.360 / +0.092 ns hold; tile +19.305 ns setup (on `scan_en`), +0.394 / +0.078 ns hold | both sign-offs |
| Flat setup and hold, both levels, func and shift | >= 0 | +0.260 ns setup, +0.080 ns hold; each of u_tile0 to u_tile3 +0.815 ns and +0.100 ns at its registers; shift +2.190 ns setup | flat timing |
| Clock insertion, whole `clk` domain, gated registers and SRAM clock pins included | <= 6.0 ns | 4.985 to 5.628 ns (ss) | clock report |
| Clock skew, whole `clk` domain | <= 0.7 ns | 0.643 ns (ss), 0.221 ns (ff) | clock report |
| Tile clock pins | 3.0 ns +-0.1 ns | 2.950 to 3.019 ns (ss), 1.115 to 1.138 ns (ff) | clock report |
| Clock-gate enables | >= 0 | +2.882 / +0.393 ns (tile), +2.235 / +0.436 ns (top), setup at ss / hold at ff | routed checks |
| Gated flops | clock gating throughout | 27,022 of 28,397 (95.2%) in release 1.3, every ungated group tabled; release 1.4 adds one ungated reset flop | physical chapter, 9.9.1 |
| Starting utilization, tile and top | 52%, 46% | 52.64%, 45.59% on the frozen outlines | floorplan checks |
| Hold buffers | < 8% of cell area | 0.17% (tile), 1.62% (top) | hold-buffer checks |
| DRC with the density deck, LVS, antennas | clean | clean at both levels | both sign-offs |
| Slew, capacitance, fanout, port buffers | Liberty's limits, every corner | pass; SRAM inputs held to 0.15 ns (kit's 0.04 ns waived), worst 0.1122 ns (ss) | both sign-offs, make sram-slew-ipm_top |
| rtl check | proved | passed at both levels | both sign-offs |
| Line and branch coverage | 90% | 98.53% and 97.83% (top), 100% and 100% (tile) | both sign-offs |
| Mutants caught, all and control | 85%, 70% | 76.7% (23 of 30, miss, listed) and 100% (top), 100% and 85% (tile; 86.7% and 85% by the top-level bench alone) | both sign-offs |
| Static IR drop | 1.0% tile, 2.0% top | 0.008% (tile), 0.629% (top) | both sign-offs |
| Power on the workload | - | 10.30 mW (tile), 135.7 mW (top, each tile counted at 10.30 mW) | both sign-offs |
| Cells as placed | about 86,000 | 144,338 (4 x 25,200 + 43,538) (miss) | both sign-offs |

## Closed and open

Closed: the specification with its review table (`doc/design_review.rst`,
DR-1 to DR-97), a bit-exact reference model and instruction-set simulator,
the full RTL with every held register group behind a clock gate, the
top-level testbench and the tile's own bench, both levels placed,
clock-tree built through the gates, routed and merged to GDS on the
outlines frozen with the RTL, the whole sign-off of both levels, flat
timing per tile, the clock report, the hand-off views, the four-state
check, the scan-shift simulation, the load-image check, and the host
window check. The RTL is frozen at commit 1ab4266 (physical chapter,
section 9.10). In release 1.4 (records `runs/ipm_top_route_14.rst` and
`runs/release_1_4.rst`):

- The end-of-solve word keeps its end flag until its handshake has ended,
  so a `presetn` that cuts the handshake sends it again and sets
  `irq_done` again (DR-91). The end word sweep of the reset_apb runs
  fails on release 1.3 and passes.
- The clk half of the crossings is cleared at once by `rst_n` and by
  `presetn` only through a capture flop and two clk flops, so it asserts
  and releases on clk edges for `presetn` (DR-92). `make host-window`, a
  timed four-state run of the host, fails on release 1.3 and passes.
- The slack floor is max(s, 2^-26 abs(b)) + 2^-126 for a bound b, so the
  step rule keeps every nonzero slack as it is at any scale, at no cost in
  cycles (DR-93). The model's scaled-box self-test and the bench case
  `scaled_box` fail on release 1.3's program and pass.
- The SRAM check of the simulation covers only the program's accesses, so
  a host may write spare words (DR-94). The stale run's spare-word beats
  fail on release 1.3 and pass.
- The top was laid out again from its new netlist; no ECO or metal change
  was made to release 1.3's layout, so no patch of one stands in the tree.
  The finish stage's scripted ECO (`flow/ipm_top/eco.tcl`) is part of
  every top layout, and now sets the project's route adjustments.

After release 1.4 the bench reads SOLVE_CYCLES and ITER_CYCLES while a
solve runs, where they read zero (DR-97; commits b9840ac and 3e8deca,
record `runs/cycle_registers_in_solve.rst`): the stale run, during
`pair_small`, which starts with `pair_full`'s counts held. Copies of the
RTL that load ITER_CYCLES with all ones at START, or keep the last
solve's count, passed the bench of commit e9d14d9 and fail this one. The
RTL and layout are unchanged.

Open:

- The 7,000-cycle iteration (20,766 cycles, DR-19), in `signoff/pending`
  with the bench run `targets`. The correction solve was not built (see
  above). The findings DR-25 to DR-28, DR-30 to DR-54 and DR-55 to DR-83
  concern only that formulation.
- The top's mutant bar: 23 of 30 against 85% in run release-1.4, listed in
  `signoff/pending`. The draw follows the RTL. Six survivors are those of
  release 1.3, which change only register-file words after a reset, a read
  that meets a write, or a START reaching a running solve, which no
  stimulus at the ports produced; three are answered by proofs
  (`make proofs`, `make test-proofs`) and three by reading the RTL
  (verification chapter, section 8.6). The seventh inverts the test-mode
  bypass of the clk half's new link reset. A later bench step (commit
  496c474), a START in test mode that the clk side must take, catches it:
  24 of 30 (80%) in the CI run of commit 84d7e5d. The design allows at
  most twelve bench runs, so new steps ride on the existing runs.
- DR-95: `rst_n` still clears the pclk half of the crossings at once, into
  pclk registers that only `presetn` resets. A mend that took `rst_n` into
  pclk on pclk edges broke the `rst_n` rules of Interfaces section 6.7 and
  was withdrawn. No test.
- DR-96: at a bound at or near zero the slack floor is 2^-126, so a z left
  exactly on such a bound can give a reciprocal error or an overflow of D
  where the 2^-40 floor stayed finite. No test.
- Waiver: the SRAM's 0.04 ns input slew limit, the end of its tables, is
  not met. No cell of the library meets it at ss; every SRAM input is held
  to 0.15 ns instead, and the worst measured slew is 0.112 ns at ss, 0.070 ns at tt and 0.052 ns at ff. The SRAM's
  timing rests on its typical view with a derate, so those figures are
  estimates (integration datasheet, section 10.8).
- The old and new tile were compared in simulation only. A formal
  comparison under equal register-file words did not end.
- Cells as placed are 144,338 against the planned 86,000. The planned
  sizes are corrected with a breakdown by unit (physical chapter, section
  9.11).
- The bench runs took 35.5 s together inside release-1.4's top sign-off
  against a 40 s guideline; the figure depends on the machine's load.
- Power leaves out glitches, since the activity comes from a run without
  cell delays. The trial's gate-level power window was not repeated on the
  routed tile.
- The unit benches under `tests/unit/` (and the gating comparison bench
  `tests/unit/gating`) are run by hand, not by CI.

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
    make sram-slew-ipm_top   # worst slew at the SRAM inputs, every corner, after make signoff
    make bench-targets
    make host-window # presetn inside the window of a clk edge, four-state
    make model-test  # the models, the correction solve's simulator and program
    make proofs      # proofs of the top's mutant survivors (about 10 minutes)
    python3 model/iteration_causes.py   # its longest iteration by phase and cause

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Keep the default thread count (`THREADS=4`),
because it is part of every stage's inputs, so another value rebuilds every
stage. `SIGNOFF_THREADS` sets only how many checks sign-off runs side by
side.
