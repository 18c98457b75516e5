# ============================================================================
# shift.sdc
# ipm_tile constraints in scan shift
# ============================================================================

# ---------------------------------------------------------------- clk
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Planned insertion of the top's tree up to the tile's clk pin, as in func.sdc
set_clock_latency -source 3.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test controls
# Test mode stays set for the whole test. scan_en falls for the capture cycle
# and rises for the next shift, so it keeps its input delay below and is
# timed to every SCE pin and every clock gate's test enable.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- scan chains and other ports
# The same half-cycle split as in functional mode, on the 50 ns shift clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 25.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 25.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
