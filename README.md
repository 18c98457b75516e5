# Ermenek-IPM

Ermenek-IPM is the FP32 interior-point QP solver of a model-predictive-control
ASIC: Mehrotra predictor-corrector iterations with a backward Riccati
factorization, for box-bounded, time-varying problems of up to 8 states,
4 inputs and 10 stages. It is built in sky130 (sky130_fd_sc_hd and six
sky130_sram_2kbyte_1rw1r_32x512_8 macros) as the top level `ipm_top`, which
holds four copies of one hardened tile `ipm_tile`, with `clk` at 83.33 MHz and
an APB3 port on `pclk` at 40 MHz. The specification is in `doc/` (start at
`doc/overview.rst`).

![ipm_top, routed](doc/images/ipm_top_routed.png)

**The design is not signed off.** Both levels are routed to GDS. The tile's
whole sign-off ends SIGNOFF PASS; the top's ends SIGNOFF OPEN with two
misses, the iteration-cycle goal and the rtl check, both in
`signoff/pending`. The RTL is frozen at commit 294de09 (section 9.10 of the
specification).

## Targets and results

Figures are from the runs of `runs/README.rst`, which gives each run's
commit and record. The layouts of runs tile-route-3 and top-route-2 are
built from commit 39d1806 (tile) and 43e879a (top); later commits changed
checks, benches and documents only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Longest full-size iteration | 7,000 cycles | 23,896 cycles (miss) | bench workload, top-route-2 |
| Solution against the reference model | bit for bit | 12 of 12 bench runs pass | top-route-2 |
| Top setup slack, ss_100C_1v60 | >= 0 | +0.854 ns | top-route-2 |
| Top hold slack, ff_n40C_1v95 | >= 0 | +0.105 ns | top-route-2 |
| Flat setup and hold, both levels | >= 0 | +0.378 ns setup (ss), +0.102 ns hold (ff) | top-route-2, flat timing |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-route-3 recorded run |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, open: rtl, goals | top-route-2 recorded run |
| Bench runs together | under 40 s | about 97 s (miss) | top-route-2 mutation logs |
| Tile setup slack, ss_100C_1v60 | >= 0 | +0.381 ns | tile-route-3 |
| Tile hold slack, ff_n40C_1v95 | >= 0 | +0.116 ns | tile-route-3 |
| Clock insertion, whole `clk` domain | <= 6.0 ns | 5.455 to 5.798 ns | top-route-2, clock report |
| Clock skew, whole `clk` domain | <= 0.7 ns | 0.343 ns | top-route-2, clock report |
| Starting utilization, tile and top | 52%, 46% | 52.07%, 46.02% | tile-route-3, top-route-2, floorplan check |
| Channels between tiles | <= 40 um | 39.69 um | top-route-2, floorplan check |
| Hold buffers | < 8% of cell area | 0.26% (tile), 1.13% (top) | tile-route-3, top-route-2, hold-buffer check |
| DRC, LVS, antennas | clean | clean at both levels | tile-route-3, top-route-2 |
| Line and branch coverage | 90% | 98.46% and 97.75% (top), 100% and 100% (tile, both benches) | top-route-2 and tile-route-3 recorded runs |
| Mutants caught, all and control | 85%, 70% | 90% and 85% (top), 100% and 90% (tile) | top-route-2 and tile-route-3 recorded runs |
| rtl check of the top | proved | 352 registers differ (open, marked tool:; the pivot alone is proved by the equivalence checker) | top-route-2 |
| Static IR drop | 1.0% tile, 2.0% top | 0.007% (tile), 0.685% (top) | tile-route-3, top-route-2 |
| Power on the workload | - | 15.09 mW (tile), 191.3 mW (top, 136.1 mW in the SRAMs) | tile-route-3, top-route-2 |
| Cells as placed | about 86,000 | 164,429 (4 x 25,247 + 63,441) (miss) | tile-route-3, top-route-2 |

## Closed and open

Closed: specification and review table (`doc/design_review.rst`, DR-1 to
DR-18), bit-exact reference model and instruction-set simulator, full RTL,
the top-level testbench and the tile's own bench, both levels placed,
clock-tree built, routed and merged to GDS, the tile's hand-off views, the
whole sign-off at both levels, flat timing and the clock report, the
four-state reset check and the scan-shift simulation, RTL freeze.

Open, each in `signoff/pending` but the last two:

- the 7,000-cycle iteration limit (23,896 cycles), because every phase of
  the program reloads the register files, and repeated words in the
  full-size loads;
- the rtl check of the top: 352 registers behind the pivot's valid
  pipelines differ from the RTL as the check reads it, because it numbers
  the elements of those unpacked arrays in reverse. The row is marked
  `tool:`, and `make equiv-pivot` stands in: the pivot synthesized alone
  is proved equal to its RTL from reset. Packed vectors pass the check, but
  two trials left the clk reset's repeater chain or the scan enable's tree
  short, so the RTL stays frozen at 294de09 (runs/ipm_top_route_2.rst);
- the twelve bench runs take about 97 s together against 40 s;
- cells as placed are about twice the plan, and the tile clock pins sit at
  3.25 ns against the planned 3.0 ns +-0.1 ns.

## Use

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, Verilator, OpenROAD, KLayout and Python 3 with NumPy.

    make ci          # the test command that CI runs (.ci/run)
    make signoff     # both levels to GDS, the whole sign-off of each, and the own checks
    make routed-ipm_tile gds-ipm_tile views-ipm_tile
    make bench-targets

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files. Keep the default thread count (`THREADS=4`):
it is part of every stage's inputs, so another value rebuilds every stage.
