# ============================================================================
# floorplan.tcl
# Tile outline, tracks and taps
# ============================================================================

# ---------------------------------------------------------------- outline
# The outline was frozen with the RTL. The core keeps the margins that it
# was planned with, and the rows fill it.
lassign $die_outline outline_width outline_height
initialize_floorplan \
  -die_area  [list 0 0 $outline_width $outline_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$outline_width - $core_margin_x}] [expr {$outline_height - $core_margin_y}]] \
  -site      $place_site
source $platform_dir/make_tracks.tcl

set die        [[ord::get_db_block] getDieArea]
set die_width  [flow::microns [$die dx]]
set die_height [flow::microns [$die dy]]

# ---------------------------------------------------------------- taps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master
