# ============================================================================
# ipm_top.toml
# Sign-off configuration of ipm_top
# ============================================================================

include = "signoff/ipm_top.limits.toml"
design = "designs/ipm_top.json"
patience = 3

[files]
synth = "build/synth/ipm_top/synth.v"
def = "build/ipm_top/final.def"
gds = "build/ipm_top/merged.gds"

# kit's metal density deck
[decks]
density = true

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc = ["constraints/ipm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipm_top/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The layout was made with run-time copies of the abstracts that give every
# input pin a gate area, so that the antenna rules see the wires into them.
# The SRAM's Liberty copy holds every input pin to 0.15 ns, the slew that a
# buf_4 or clkbuf_4 beside the pin reaches at ss, in place of 0.04 ns on the
# address and mask pins, the end of its tables, which no cell meets at ss.
# It is the only view of the macro, so it serves every corner.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ipm_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/ipm_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/ipm_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/ipm_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "ipm_tile"
lef = "build/ipm_top/macros/ipm_tile.lef"
gds = "build/ipm_tile/final.gds"
lib = { slow = "build/ipm_tile/views/ipm_tile_ss_100C_1v60.lib", typical = "build/ipm_tile/views/ipm_tile_tt_025C_1v80.lib", fast = "build/ipm_tile/views/ipm_tile_ff_n40C_1v95.lib" }

# ============================================================================
# Ports
# ============================================================================
[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["irq_done"]              # registered level, read by the host in pclk
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"] # idle in functional mode, on the streams' budget
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]                     # scan shift at 20 MHz
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what = "constant_output"
names = ["sol_data[59]", "sol_data[58]", "sol_data[57]", "sol_data[56]", "sol_data[55]", "sol_data[54]", "sol_data[53]", "sol_data[52]",
         "sol_data[47]", "sol_data[46]", "sol_data[45]", "sol_data[44]", "sol_data[43]",
         "sol_data[39]", "sol_data[38]", "sol_data[37]", "sol_data[36]", "sol_data[35]", "sol_data[34]", "sol_data[33]", "sol_data[32]"]
reason = "the solution beat's fields 59:52, 47:43 and 39:32 are zero by the stream format"

[[allow]]
what = "constant_output"
names = ["sol_data[61]"]
reason = "bit 1 of the solution beat's kind field is set in all three kinds that the stream sends (2, 3 and 15)"

[[allow]]
what = "unread_input"
names = ["ld_data[55]", "ld_data[54]", "ld_data[53]", "ld_data[52]", "ld_data[51]", "ld_data[50]", "ld_data[49]", "ld_data[48]",
         "ld_data[47]", "ld_data[46]", "ld_data[45]", "ld_data[44]", "ld_data[43]", "ld_data[42]", "ld_data[41]"]
reason = "the load beat's field 55:41 is zero by the stream format and is not decoded"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once in its own domain and released through a two-flop reset synchronizer there; presetn reaches the clk half of the crossings only through a capture flop and a two-flop synchronizer of clk, so it asserts as well as releases that reset on clk edges, and rst_n clears the pclk half at once and releases it through a pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cmd_src.req", "u_host.u_status_src.req", "u_host.u_cmd_dst.ack", "u_host.u_status_dst.ack"]
reason = "request and acknowledge of the four-phase command and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_cmd_src.data", "u_host.u_status_src.data"]
reason = "command and status words, held from the request until the acknowledge and taken only once the synchronized request is seen"
