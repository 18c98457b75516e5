# ============================================================================
# setup.tcl
# Layout settings of ipm_tile
# ============================================================================

# ---------------------------------------------------------------- design
set design_name   ipm_tile

# ---------------------------------------------------------------- kit
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib      $cell_lib_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $cell_lib_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib   $cell_lib_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# Drive-0 cells are kept out, as in synthesis (rule npc.2).
set dont_use      {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_0}

# ---------------------------------------------------------------- floorplan
# The outline was frozen with the RTL at commit 765b698 (physical section
# 9.10), planned for 52% starting utilization, taps included.
set die_outline           {671.94 715.86}
set utilization_target    0.52
set utilization_tolerance 0.01
set core_margin_x         5.52
set core_margin_y         5.44
set place_site            unithd
set tap_master            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance          14

# ---------------------------------------------------------------- pins
set pin_edges             {top}
set pin_layer             met2
set pin_min_distance      2
set clock_pin             clk

# ---------------------------------------------------------------- routing
set min_signal_layer      met1
set max_signal_layer      met4
set min_clock_layer       met3

# ---------------------------------------------------------------- power grid
set power_net             VDD
set ground_net            VSS
set supply_pin_layer      met4
set rail_width            0.48
set strap_width           1.6
set strap_pitch           27.6
set strap_offset          13.8

# ---------------------------------------------------------------- scan
# One entry a chain: scan input, scan output and the clock that shifts it
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
}
set scan_enable           scan_en
set scan_max_length       2000
set scan_strip_rows       2
set scan_tail_exclude     {}
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
}
set clock_gate_pattern    sky130_fd_sc_hd__sdlclkp_*

# ---------------------------------------------------------------- placement
set place_density         0.66
set place_padding         0
set placed_setup_target   -0.6

# conb_1 beside some cells breaks npc.2, so it is padded at every legalization.
set padded_masters        {sky130_fd_sc_hd__conb_1}
set port_buffer           sky130_fd_sc_hd__buf_4
set case_inputs           {scan_en test_mode}

# ---------------------------------------------------------------- repair
# Slack kept in hand in ns. The hold margin also covers the top's wires on
# the port paths.
set setup_margin          0.05
set hold_margin           0.10
set hold_area_limit       0.08

# Hold repair adds cells named hold* and sizes port buffers into delay
# cells, so both count as hold cells.
set hold_cell_names       {hold*}
set hold_cell_masters     {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}

# ---------------------------------------------------------------- global route
# Share of each layer's tracks held back from the global router. Larger
# shares (0.60, 0.45, 0.20 and 0.15) left about 2,000 gcell edges above
# their adjusted capacity in the tile's middle, where the register-file
# words meet the lanes.
set route_adjustments {
  met1 0.05
  met2 0.05
  met3 0.00
  met4 0.00
}
set diode_cell            sky130_fd_sc_hd__diode_2
set antenna_iterations    5
set antenna_ratio_margin  30

# ---------------------------------------------------------------- finish
set fill_cells {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}
set extraction_rules      $platform_dir/rcx_patterns.rules
