# ============================================================================
# func.sdc
# Functional-mode constraints of ipm_top
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period 12.0 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Test controls
# ============================================================================
# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed, in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port electrical
# ============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \
  [get_ports {ld_valid ld_data[*] sol_ready apb_psel apb_penable apb_pwrite apb_paddr[*]
              apb_pwdata[*] scan_in[*] rst_n presetn}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk pclk}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk interfaces
# ============================================================================
set clk_outside [at_mean_arrival clk]

# ---------------------------------------------------------------- load stream
set_input_delay  {*}$clk_outside -max 4.8 [get_ports {ld_valid ld_data[*]}]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$clk_outside -max 4.8 [get_ports ld_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports ld_ready]

# ---------------------------------------------------------------- solution stream
set_input_delay  {*}$clk_outside -max 4.8 [get_ports sol_ready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports sol_ready]
set_output_delay {*}$clk_outside -max 4.8 [get_ports {sol_valid sol_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {sol_valid sol_data[*]}]

# ---------------------------------------------------------------- scan chains 0 to 14
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$clk_outside -max 4.8 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4.8 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# ============================================================================
# pclk interfaces
# ============================================================================
set pclk_outside [at_mean_arrival pclk]

# ---------------------------------------------------------------- APB
set_input_delay  {*}$pclk_outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$pclk_outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ---------------------------------------------------------------- interrupt
set_output_delay {*}$pclk_outside -max 10.0 [get_ports irq_done]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports irq_done]

# ---------------------------------------------------------------- scan chain 15
set_input_delay  {*}$pclk_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_outside -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports {scan_out[15]}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# Command and status words cross by a request and acknowledge handshake. The
# word and its request are loaded on the same edge, and the request passes a
# two-flop synchronizer before the word is taken, so a word that arrives
# within one clk period settles at least a destination cycle early.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Status words and acknowledges back to pclk, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ============================================================================
# Asynchronous reset inputs
# ============================================================================
# rst_n and presetn are asserted at any time and reach the other domain only
# through capture flops or two-flop reset synchronizers, so only their wires
# to those flops are bounded, by one clk period.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset inputs have no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Each reset input also gets a zero outside delay in its own domain, so
# that every input has one and the bound above still counts from the pin.
set_input_delay {*}$clk_outside  -max 0.0 [get_ports rst_n]
set_input_delay {*}$clk_outside  -min 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside -max 0.0 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports presetn]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical Liberty view, which is used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ============================================================================
# SRAM pin limits
# ============================================================================
# The SRAM's Liberty limits its address and mask pins to 0.04 ns, the end of
# its tables, which no cell of the library meets at ss. The layout and
# sign-off read a run-time copy of that Liberty that holds every SRAM input,
# the clocks included, to 0.15 ns, the slew that a buf_4 or clkbuf_4 beside
# the pin reaches at ss. Each input has such a driver at the macro's edge.
# Every other net keeps the cell library's limits, so no design-wide limit
# is set here.
