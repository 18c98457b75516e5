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

**The design is not signed off.** Release 1.3 (commit dc46963) brings the
tile clock pins within their budget with a repeated four-way split, holds
every SRAM input to 0.15 ns with a driver at the macro's pin edge, times
`scan_en` in shift, and adds a bench step that reaches one more of the
top's mutant survivors. Built from a clean checkout with `make signoff`,
the tile ends SIGNOFF PASS and the top SIGNOFF OPEN with two open checks,
both listed in `signoff/pending`: the longest iteration takes 20,766 cycles
against the 7,000 that the requirements set, and the top's mutant check
catches 24 of 30 against 85%. The releases and their commits are listed in
`runs/README.rst`, and release 1.3's record is `runs/release_1_3.rst`.

The iteration is not worked on in releases 1.2 and 1.3. The released program takes
20,766 cycles. The correction solve (program chapter, sections 7.8 to
7.9.11), a new formulation with its own instruction set, simulator and a
program of 698 instructions that runs whole solves equal to the FP32
model, takes 10,664 cycles an iteration in the simulator (attempt 12,
commit 55430a2), limited by loads, passes and stores that issue alone and
by the elements of a factor stage against its issue slots (DR-80, DR-81).
It was not built as RTL, and its review findings are findings of a
formulation that ends at the model.

## Targets and results

Every figure below is from run release-1.3 (commit dc46963, record
`runs/release_1_3.rst`), made from a clean checkout with an empty build
folder: the whole sign-off of each level, then the project's own checks.
Later commits change documents and run records only.

| Target | Limit | Measured | Source in release-1.3 |
|---|---|---|---|
| Longest full-size iteration | 7,000 cycles | 20,766 cycles (miss, listed) | bench workload, both levels |
| Solution against the reference model | bit for bit | 12 of 12 bench runs pass | bench, top |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, goals and mutants open | top sign-off |
| Die area | 481,100 um2 (tile), 8,912,000 um2 (top) | 481,015 um2, 8,911,947 um2 (outlines frozen at 765b698) | both sign-offs |
| Top setup slack, ss_100C_1v60 | >= 0 | +0.729 ns | top sign-off |
| Top hold slack, ff_n40C_1v95 | >= 0 | +0.085 ns | top sign-off |
| Tile setup and hold slack | >= 0 | +0.815 ns (ss), +0.078 ns (ff) | tile sign-off |
| Shift setup and hold, with `scan_en` timed | >= 0 | top +5.238 ns setup (on `scan_en`), +0.341 / +0.085 ns hold; tile +19.305 ns setup (on `scan_en`), +0.394 / +0.078 ns hold | both sign-offs |
| Flat setup and hold, both levels, func and shift | >= 0 | +0.727 ns setup, +0.085 ns hold; each of u_tile0 to u_tile3 +0.815 ns and +0.100 ns at its registers; shift +3.631 ns setup | flat timing |
| Clock insertion, whole `clk` domain, gated registers and SRAM clock pins included | <= 6.0 ns | 5.024 to 5.598 ns (ss) | clock report |
| Clock skew, whole `clk` domain | <= 0.7 ns | 0.574 ns (ss), 0.192 ns (ff) | clock report |
| Tile clock pins | 3.0 ns +-0.1 ns | 2.922 to 2.968 ns (ss), 1.108 to 1.121 ns (ff) | clock report |
| Clock-gate enables | >= 0 | +2.882 / +0.393 ns (tile), +1.601 / +0.462 ns (top), setup at ss / hold at ff | routed checks |
| Gated flops | clock gating throughout | 27,022 of 28,397 (95.2%); every ungated group tabled | physical chapter, 9.9.1 |
| Starting utilization, tile and top | 52%, 46% | 52.64%, 45.58% on the frozen outlines | floorplan checks |
| Hold buffers | < 8% of cell area | 0.17% (tile), 1.99% (top) | hold-buffer checks |
| DRC with the density deck, LVS, antennas | clean | clean at both levels | both sign-offs |
| Slew, capacitance, fanout, port buffers | Liberty's limits, every corner | pass; SRAM inputs held to 0.15 ns (kit's 0.04 ns waived), worst 0.1117 ns (ss) | both sign-offs, make sram-slew-ipm_top |
| rtl check | proved | passed at both levels | both sign-offs |
| Line and branch coverage | 90% | 98.44% and 97.80% (top), 100% and 100% (tile) | both sign-offs |
| Mutants caught, all and control | 85%, 70% | 80% (24 of 30, miss, listed) and 100% (top), 100% and 85% (tile; 86.7% and 85% by the top-level bench alone) | both sign-offs |
| Static IR drop | 1.0% tile, 2.0% top | 0.008% (tile), 0.632% (top) | both sign-offs |
| Power on the workload | - | 10.30 mW (tile), 135.7 mW (top, each tile counted at 10.30 mW) | both sign-offs |
| Cells as placed | about 86,000 | 145,145 (4 x 25,200 + 44,345) (miss) | both sign-offs |

## Closed and open

Closed: the specification with its review table (`doc/design_review.rst`,
DR-1 to DR-96), a bit-exact reference model and instruction-set simulator,
the full RTL with every held register group behind a clock gate, the
top-level testbench and the tile's own bench, both levels placed,
clock-tree built through the gates, routed and merged to GDS on the
outlines frozen with the RTL, the whole sign-off of both levels, flat
timing per tile, the clock report, the hand-off views, the four-state
check, the scan-shift simulation, the load-image check, and the RTL
freeze declared at commit 7796766 (physical chapter, section 9.10), which
release 1.3 keeps: no new test found a fault. In release 1.3 (record
`runs/ipm_top_route_13.rst`):

- The tile clock pins lie within 3.0 ns +-0.1 ns at ss on the sign-off's
  extraction in all four placements. The split buffer drives one arm
  buffer a pair of tiles, the arms and trunk are repeated at most 500 um
  apart, and a branch buffer drives each tile's wire (physical chapter,
  section 9.6). The clock stage plans the pins with an allowance of
  0.16 ns measured against sign-off's extraction; the layout tool's own
  extraction reads the wires lighter than sign-off's, which no layer or
  via value of the estimate closed.
- `scan_en` is timed in shift as an input on both shift clocks with a
  25 ns bound from the port into each domain, to every SCE pin and clock
  gate at both levels, into the tiles through their views, and in flat
  timing (DR-87, DR-88 fixed).
- Every SRAM input is held to 0.15 ns, the slew of a buf_4 or clkbuf_4
  beside the pin at ss, and each switching input has its own buf_4 at the
  macro's pin edge (physical chapter, section 9.13; DR-89 fixed).
- The bench gains a step in the reset_apb runs, a short pclk reset in
  test mode, which catches the command synchronizer's first stage without
  reset (record `runs/top_bench_mutants.rst`).

Open:

- The 7,000-cycle iteration (20,766 cycles, DR-19), in `signoff/pending`
  with the bench run `targets`. The correction solve was not built (see
  above). The findings DR-25 to DR-28, DR-30 to DR-54 and DR-55 to DR-83
  concern only that formulation.
- The top's mutant bar: 24 of 30 against 85%, listed in `signoff/pending`.
  The other six survivors change only register-file words after a reset,
  a read that meets a write, or a START reaching a running solve, which no
  stimulus at the ports produced; three are answered by proofs
  (`make proofs`, `make test-proofs`) and three by reading the RTL
  (verification chapter, section 8.6). The design allows at most twelve
  bench runs, so the step rides on the two reset_apb runs.
- Waiver: the SRAM's 0.04 ns input slew limit, the end of its tables, is
  not met. No cell of the library meets it at ss; every SRAM input is held
  to 0.15 ns instead, and the worst measured slew is 0.112 ns at ss, 0.072 ns at tt and 0.053 ns at ff. The SRAM's timing rests on its typical view with a
  derate, so those figures are estimates (integration datasheet, section
  10.8).
- The old and new tile were compared in simulation only. A formal
  comparison under equal register-file words did not end.
- Cells as placed are 145,145 against the planned 86,000. The planned
  sizes are corrected with a breakdown by unit (physical chapter, section
  9.11).
- The bench runs took 37.6 s together inside release-1.3's top sign-off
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
    make model-test  # the models, the correction solve's simulator and program
    make proofs      # proofs of the top's mutant survivors (about 10 minutes)
    python3 model/iteration_causes.py   # its longest iteration by phase and cause

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Keep the default thread count (`THREADS=4`),
because it is part of every stage's inputs, so another value rebuilds every
stage. `SIGNOFF_THREADS` sets only how many checks sign-off runs side by
side.
