# ipm_tile: the hardened partition, placed four times in ipm_top.
# Limits from the Ermenek-IPM requirements. The partition's port budgets
# follow the top's floorplan and stand in the project's own configuration.

kind = "block"
kit = "sky130hd"
cells = 35000        # planned 17,500 per tile at two lanes; ceiling twice that

[limits]
ir_drop_pct = 1.0    # the tile's share of the 3% rail budget; the top grid has 2.0

[routing]
top_layer = "met4"           # signals on met1 to met4
top_supply_layer = "met4"    # tile grid ends on met4; the top's met5 straps join it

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
name = ["*"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.36]

[[goal]]
figure = "die_area_um2"          # the outline frozen with the RTL: 671.94 um x 715.86 um
max = 481100                     # from 52% starting utilization; four copies sit in the top's row
