# ============================================================================
# clock.tcl
# Clock tree of ipm_tile
# ============================================================================

# ---------------------------------------------------------------- tree
# The top's tree reaches the tile's clk pin at 3.0 ns and its own registers
# at 4.6 ns, so the tile's tree has about 1.6 ns at ss. The word flops of
# the register files sit behind 128 clock gates, which lengthen their
# branches by the gate's delay.
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_cluster 30

clock_tree_synthesis \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster \
  -balance_levels
