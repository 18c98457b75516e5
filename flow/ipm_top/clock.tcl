# ============================================================================
# clock.tcl
# Clock trees of clk and pclk
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder gives macro clock pins a tree of their own, which can clock
# an SRAM well before the registers that capture its read data. The SRAM
# clock pins are therefore taken off the net here and hung on the leaf net of
# their own capture registers once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $sram_master [[$inst getMaster] getName]]} continue
  regexp {^(.*u_ram_[a-z]+[0-9])} [$inst getName] -> wrapper
  foreach {pin port} {clk0 p0_rdata clk1 p1_rdata} {
    set capture ""
    foreach flop [$block getInsts] {
      if {[string match "$wrapper.$port*" [$flop getName]] && [$flop findITerm CLK] ne "NULL"} {
        set capture $flop
        break
      }
    }
    if {$capture eq ""} {
      utl::error FLW 401 "no $port capture register found beside [$inst getName]"
    }
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $iterm $capture]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------- trees
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffer_list \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_span \
  -balance_levels \
  {*}[flow::options clock_tree_synthesis]

# ---------------------------------------------------------------- SRAM clock pins back
foreach pair $sram_clocks {
  lassign $pair iterm capture
  $iterm connect [[$capture findITerm CLK] getNet]
}
utl::info FLW 402 "[llength $sram_clocks] SRAM clock pins on their capture registers' leaf nets"

set_propagated_clock [all_clocks]
