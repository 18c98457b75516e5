# ============================================================================
# floorplan.tcl
# Tile outline, tracks and taps
# ============================================================================

# ---------------------------------------------------------------- outline
# A tap takes one site in every two tap distances of a row. That share of
# the core is taken off the utilization given to the cells, so that cells
# and taps together start at the target.
set tap_width  [flow::microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share  [expr {$tap_width / (2.0 * $tap_distance)}]

initialize_floorplan \
  -utilization  [expr {100.0 * ($utilization_target - $tap_share)}] \
  -aspect_ratio $core_aspect \
  -core_space   [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x] \
  -site         $place_site
source $platform_dir/make_tracks.tcl

set die        [[ord::get_db_block] getDieArea]
set die_width  [flow::microns [$die dx]]
set die_height [flow::microns [$die dy]]

# ---------------------------------------------------------------- taps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master
