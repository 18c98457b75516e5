# ============================================================================
# setup.tcl
# Layout settings of ipm_top
# ============================================================================

set project_root  [file normalize [file dirname [info script]]/../..]

# ---------------------------------------------------------------- design
set design_name   ipm_top
set tile_master   ipm_tile
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------- kit
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib      $cell_lib_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $cell_lib_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib   $cell_lib_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# Drive-0 cells are kept out, as in synthesis (rule npc.2).
set dont_use      {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_0}

# ---------------------------------------------------------------- macro views
# The layout reads run-time copies of the SRAM and tile abstracts, which add
# a gate area to every input pin for the antenna repair, and of the SRAM
# Liberty without its 0.04 ns pin limit. The SRAM has a typical view only,
# which serves every corner. The tile's Liberty views come from its own flow.
set macro_dir     $project_root/build/ipm_top/macros
set sram_lef      $macro_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set sram_lib      $macro_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set tile_dir      $project_root/build/ipm_tile/views
set tile_lef      $macro_dir/ipm_tile.lef
set macro_lefs    [list $sram_lef $tile_lef]
set macro_libs    {}
foreach role {slow fast typical} {
  set corner [regsub {^.*__(.*)\.lib$} [file tail [set ${role}_lib]] {\1}]
  set tile_lib $tile_dir/ipm_tile_$corner.lib
  if {![file exists $tile_lib]} { error "the tile's $corner view $tile_lib is missing" }
  dict set macro_libs $role [list $sram_lib $tile_lib]
}

# ---------------------------------------------------------------- floorplan
set utilization_target    0.46
set utilization_tolerance 0.01
set core_margin           10.0
# Outline frozen with the RTL at commit 765b698 (physical section 9.10)
set die_outline           {3651.24 2440.80}
set place_site            unithd
set tap_master            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance          14

# ---------------------------------------------------------------- macros
set tile_channel          40.0
set sram_gap              100.0
set centre_channel        150.0
# The access channel carries every east-west wire of the SRAMs' port 0 and
# of the units between the rows, so it takes the largest share.
set band_shares           {0.35 0.40}
set sram_track_period     6.9
set sram_top_offset       0.8
set macro_halo            7.0
set channel_blockage_max  160.0
set channel_mouth         40.0

# ---------------------------------------------------------------- pins
set pin_edges             {top}
set pin_order_file        $project_root/flow/ipm_top/pin_order.txt
set pin_layer             met2
set pin_pitch             11.96
set pin_width             0.28
set pin_depth             1.0
set clock_pin             clk

# ---------------------------------------------------------------- routing
set min_signal_layer      met1
set max_signal_layer      met4
set min_clock_layer       met3

# ---------------------------------------------------------------- power grid
set power_net             VDD
set ground_net            VSS
set supply_pin_layer      met5
set rail_width            0.48
set strap_met4_width      1.6
set strap_met4_pitch      109.48
set strap_met4_offset     27.6
set strap_met5_width      3.2
set strap_met5_pitch      54.4
set strap_met5_offset     13.6
set feed_length           5.0

# ---------------------------------------------------------------- scan
# One entry a chain: scan input, scan output and the clock that shifts it.
# Chains 0 to 11 run through the tiles and are wired in the RTL, so only the
# top's own four chains are stitched here.
set scan_chains {
  {scan_in[12] scan_out[12] clk}
  {scan_in[13] scan_out[13] clk}
  {scan_in[14] scan_out[14] clk}
  {scan_in[15] scan_out[15] pclk}
}
set scan_enable           scan_en
set scan_max_length       2000
set scan_strip_rows       2
set scan_tail_exclude     {*u_req_sync.meta* *u_ack_sync.meta* *u_*reset*.stage*0* *u_*reset*.caught*}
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
# The top's cells take a small share of the free rows, so a low density
# limit costs little wire and keeps the access channel between the SRAM
# rows from packing, which overflowed there in global routing.
set place_density         0.28
set place_padding         0
set placed_setup_target   -0.6
# The placer's timing-driven rounds repair design rules on unfinished
# placements, whose wires are long, and kept 18,485 buffers and inverters in
# run top-place-1 while the worst setup slack was +7.1 ns. The top keeps
# none of them and repairs the design rules on the finished placement.
set place_keep_repairs_below 0

# Every switching SRAM input gets a buf_4 just outside the macro's halo at
# the pin, which reaches 0.134 ns at ss with 50 um of wire and a 1.5 ns
# input slew, within the 0.15 ns that the run-time Liberty holds (physical
# chapter, section 9.13). Inputs tied by a constant cell need none.
set sram_driver_cell      sky130_fd_sc_hd__buf_4
set sram_driver_offset    9.0
set sram_driver_skip      sky130_fd_sc_hd__conb_*

# conb_1 beside some cells breaks npc.2, so it is padded at every legalization.
set padded_masters        {sky130_fd_sc_hd__conb_1}
set port_buffer           sky130_fd_sc_hd__buf_4
set case_inputs           {scan_en test_mode}
# The case inputs' trees are repaired with their case lifted, in the clock
# stage and again on the global routes. In run top-route-2 their worst slew
# was 0.41 ns on the placement estimate, 0.68 ns on the global routes and
# 0.69 ns on the routed wires at the kit's maximum RC, so the first repair
# keeps a wide margin and the second a narrow one.
set case_slew_margin      30
set case_route_margin     10
set case_cap_margin       20

# ---------------------------------------------------------------- clock tree
# clk runs down a trunk in the centre channel to a split of equal wire
# length over the tile row. The top's registers hang on a tree of their own
# that branches off the trunk, and the SRAM clock pins join that tree beside
# their capture registers. Limits in ns at the slow corner.
# The trunk and the split's arms are repeated at most 500 um apart. There
# the wire's own RC delay is about 10 ps on sign-off's extraction, against
# about 0.3 ns for the drive-16 buffer. Release 1.2's split buffer drove
# both 775 um arms at once and took 0.63 ns.
set clock_trunk_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_trunk_spacing   500.0
set clock_split_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_tile_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_split_height    15.0
set clock_wire_span       500.0
set clock_sram_buffer     sky130_fd_sc_hd__clkbuf_4
set clock_sram_gated_buffer sky130_fd_sc_hd__clkbuf_8
# The branch is padded with small clock buffers, not delay cells. A delay
# cell loses about 2.9 times its delay from ss to ff, a lightly loaded
# buffer about 1.9 times, so with a delay cell the top's registers came
# 0.31 ns after the tiles' at ff and an input port missed hold by 0.059 ns
# in flat timing (trial top-trunk-3, flow parasitics).
set clock_pad_cells       {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set clock_pad_tolerance   0.04
# A clock gate moves up the register tree while its registers come later
# than the free registers' mean by more than this.
set clock_gate_tolerance  0.10
set clock_root_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_buffer_list     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_cluster    20
set clock_cluster_span    60
set clock_skew_limit      0.30
set clock_slew_target     0.18

# The tile's own insertion from its clk pin to its registers, mean at the
# slow corner, is read from the tile's routed summary.
set tile_clock_summary    $project_root/build/ipm_tile/reports/routed_summary.rpt

# The tile's constraints place its clk port at 3.0 ns. Sign-off reads that
# arrival at the first cell inside the tile, behind the tile's own clk wire
# (39 fF in run tile-route-3), and its extraction prices the trunk and split
# above the placement estimate: by 0.138 to 0.183 ns at the tile pins in run
# top-route-11. The clock stage loads each tile net with that wire and plans
# the tile pins at the budget less the allowance.
set clock_tile_latency    3.0
set clock_tile_pin_load   0.040
set clock_tile_allowance  0.16

# ---------------------------------------------------------------- repair
set setup_margin          0.05
set hold_margin           0.10
set hold_area_limit       0.08
set hold_cell_names       {hold*}
set hold_cell_masters     {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ---------------------------------------------------------------- global route
# Share of each layer's tracks taken off for the router. Horizontal
# wires between the SRAM rows need most of met1 and met3. With the tile
# views of run tile-route-2, 0.15 on met1 and 0.25 on met2 left one to three
# gcell edges one track over their adjusted capacity at SRAM corners, each
# with free tracks. The 451-word program's netlist left three to five such
# edges in the channel between the west SRAM rows with 0.12 on met1 and
# 0.05 on met3 (trials top-route-4a and 4b), so those two layers keep
# fewer tracks back. With every held register gated and the placement's
# repairs made once, 0.08 on met1 and 0.10 on met2 left four edges one track
# over at SRAM corners, three horizontal and one vertical, and 0.05 on met1
# and met2 one vertical edge at the corner of itr1 or ctg1, where logic sat
# at the mouth of the channel between ctg1 and dyn1. The channels' soft
# blockages therefore reach past their mouths (floorplan stage).
set route_adjustments {
  met1 0.05
  met2 0.05
  met3 0.00
  met4 0.05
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

# ---------------------------------------------------------------- eco
# The routed wires are extracted with the kit's maximum RC, as the slow
# corner is judged, and repaired with a margin under the slew limits.
set eco_rules_max         $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set eco_rules_min         $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set eco_slew_margin       20
# Hold is repaired on the extracted wires of both corners, so the ECO keeps
# a narrow margin: 0.10 ns put 1,435 hold buffers into run top-route-6.
set eco_hold_margin       0.02
set eco_cap_margin        20
set eco_clock_weak_buffers  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set eco_clock_strong_buffer sky130_fd_sc_hd__clkbuf_16
