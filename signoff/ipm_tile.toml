# ============================================================================
# ipm_tile.toml
# Sign-off configuration of ipm_tile
# ============================================================================

include = "signoff/ipm_tile.limits.toml"
design = "designs/ipm_tile.json"

[files]
synth = "build/synth/ipm_tile/synth.v"
def   = "build/ipm_tile/final.def"
gds   = "build/ipm_tile/final.gds"

# kit's metal density deck
[decks]
density = true

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ipm_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipm_tile/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The top registers every tile port on its side, so each side takes half of
# the cycle, counted from the mean clock arrival at the tile's registers.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ============================================================================
# Macros
# ============================================================================
# The tile holds no SRAM. The top's testbench, which tests the tile where it
# stands, needs the SRAM's model.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer or other logic that test mode changes, and its clock gates open on scan_en. The port is kept so that the tile has every port of the interface."

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ============================================================================
# Extra bench
# ============================================================================
# The top's bench reaches the tile only through the solver's program. The
# tile's own bench drives its command port directly with vectors from the
# reference model: every register-file address through every read port,
# cancellation depths, alignment gaps, the smallest normal operands, MIN,
# enables and resets with operations in flight.
[[extra_bench]]
top = "tb"
files = ["tests/unit/tile/tb_tile.sv"]
plusargs = ["+test=directed +seed=1", "+test=regfile +seed=2", "+test=arith +seed=3", "+test=stream +seed=4"]
