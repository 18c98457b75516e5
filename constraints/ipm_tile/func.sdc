# ============================================================================
# func.sdc
# ipm_tile constraints in functional mode
# ============================================================================

# ---------------------------------------------------------------- clk
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# The top's tree is planned to reach the tile's clk pin 3.0 ns after the
# top's clk pin. Port delays count from the registers' mean arrival, so this
# latency moves the reported insertion delay and no slack.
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
# Scan shift and test mode are off in this mode and timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- command, broadcast and partial sums
# Both sides register every port, so each side takes half of the cycle,
# counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 6.0 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
