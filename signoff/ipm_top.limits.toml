# ipm_top: the Ermenek-IPM block as delivered, with four ipm_tile copies
# and six SRAM macros. Limits from the Ermenek-IPM requirements.

kind = "block"
kit = "sky130hd"
cells = 32000        # the top's own logic, planned at 16,000; ceiling twice that

[limits]
ir_drop_pct = 2.0    # the top grid's share of the 3% rail budget; each tile has 1.0

[routing]
top_layer = "met4"           # signals on met1 to met4
top_supply_layer = "met5"    # top grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }   # taken for each SRAM macro

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0                 # 83.33 MHz
uncertainty_ns = [0.05, 0.36]    # hold, setup

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0                 # 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = ["ld_*", "sol_*"]         # problem load and solution streams
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["apb_*"]                 # APB3
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_iter_cycles"     # FIGURE iter_cycles: longest full-size iteration, two lanes per tile
max = 7000

[[goal]]
figure = "die_area_um2"          # the outline frozen with the RTL: 3,651.24 um x 2,440.80 um (1.50:1)
max = 8912000                    # from 46% starting utilization; the host subsystem abuts its north edge
