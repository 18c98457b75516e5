# Ermenek-IPM

Ermenek-IPM is the FP32 interior-point QP solver of a model-predictive-control
ASIC: Mehrotra predictor-corrector iterations with a backward Riccati
factorization, for box-bounded, time-varying problems of up to 8 states,
4 inputs and 10 stages. It is built in sky130 (sky130_fd_sc_hd and six
sky130_sram_2kbyte_1rw1r_32x512_8 macros) as the top level `ipm_top`, which
holds four copies of one hardened tile `ipm_tile`, with `clk` at 83.33 MHz and
an APB3 port on `pclk` at 40 MHz. The specification is in `doc/` (start at
`doc/overview.rst`).

![ipm_top after global placement](doc/images/ipm_top_floorplan.png)

**The design is not signed off.** Both levels have reached a routed GDS and a
whole sign-off run, and every miss stands in `signoff/pending`.

## Targets and results

Figures are from the runs of `runs/README.rst`; the commit of each run is
given there.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Longest full-size iteration | 7,000 cycles | 23,896 cycles (miss) | bench workload, commit 892a6a6 |
| Solution against the reference model | bit for bit | 12 of 12 sign-off bench runs pass | bench, commit 892a6a6 |
| Tile setup slack, ss_100C_1v60 | >= 0 | +0.674 ns | tile-route-2 |
| Tile hold slack, ff_n40C_1v95 | >= 0 | +0.093 ns | tile-route-2 |
| Tile starting utilization | 52% | 52.11% | tile-route-2 |
| Top starting utilization | 46% | 45.99% | top first pass |
| Channels between tiles | <= 40 um | 39.86 um | top first pass |
| Tile clock tree insertion (planned) | 1.6 ns | 2.575 ns mean (miss of the plan, within the 6.0 ns limit with the 3.0 ns port) | tile-route-2 |
| Hold buffers | < 8% of cell area | 0.23% (tile) | tile-route-2 |
| Tile DRC, LVS, antennas | clean | clean | tile-route-1 |
| Top sign-off | SIGNOFF PASS | FAIL, 15 checks passed | top first pass |
| Cells as placed | about 86,000 | about 135,000 (4 x 25,387 + 32,878) | tile-route-2, top first pass |

## Closed and open

Closed: specification, review table (`doc/design_review.rst`), bit-exact
reference model and instruction-set simulator, full RTL, a self-checking
testbench written from the specification, both levels placed and routed,
GDS of both levels, the tile's hand-off views.

Open (each in `signoff/pending`): the 7,000-cycle iteration limit; repeated
words in the full-size loads; the top's whole sign-off misses (slew,
antenna, npc.2 DRC, structure allowances, rtl proof, levels); coverage,
mutants, gate simulation, power and IR drop, which have not been rerun since
the bench passed; the tile's whole sign-off on its present layout; RTL
freeze and the outline at freeze.

## Use

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
OpenROAD, KLayout and Python 3 with NumPy.

    make ci          # the test command that CI runs (.ci/run)
    make routed-ipm_tile gds-ipm_tile views-ipm_tile
    make bench-targets
    make signoff-tile

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.
