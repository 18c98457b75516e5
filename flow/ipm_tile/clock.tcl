# ============================================================================
# clock.tcl
# Clock tree of ipm_tile
# ============================================================================

# ---------------------------------------------------------------- tree
# The 128 word clock gates of the register files sit near the clk pin, but
# each drives 32 flops spread over half of the die, so a gated branch needs
# three levels below its gate. That branch sets the insertion delay, and the
# free branches are balanced to it.
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_cluster 30

# Limits on the whole tree in ns at the slow corner, routing reserve included
set clock_skew_limit   0.12
set clock_slew_target  0.18

clock_tree_synthesis \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster \
  -balance_levels \
  {*}[flow::options clock_tree_synthesis]
