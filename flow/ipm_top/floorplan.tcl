# ============================================================================
# floorplan.tcl
# Outline, macro placement, channel blockages and taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------- outline
# The outline was frozen with the RTL. The starting utilization that it
# gives the present netlist counts every instance and the taps, whose share
# w / 2d of the free rows follows from a tap of width w every 2d.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set tap_width   [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
set tap_share   [expr {$tap_width / (2.0 * $tap_distance)}]
lassign $die_outline die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($macro_area + $cell_area + $tap_share * ($core_area - $macro_area)) / $core_area}]
utl::info FLW 100 [format "macros %.0f um2, cells %.0f um2, taps %.2f%% of free rows: die %.2f x %.2f um, utilization %.2f%% (target %.0f%%)" \
  $macro_area $cell_area [expr {100 * $tap_share}] $die_width $die_height [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $place_site
source $platform_dir/make_tracks.tcl

set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set core_y1   [expr {double([$core yMax]) / $dbu}]
set centre_x  [expr {$die_width / 2.0}]

# ---------------------------------------------------------------- helpers
proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc master_size {inst} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Site-grid x, rounded down or up so that a channel never shrinks
proc site_x {x direction} {
  global core_x0 site_width
  set steps [expr {($x - $core_x0) / $site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$core_x0 + $steps * $site_width}
}

# Row-aligned y nearest to the target whose top edge lies on the SRAM track rule
proc sram_row_y {target height} {
  global core_y0 row_height sram_track_period sram_top_offset
  set start [expr {round(($target - $core_y0) / $row_height)}]
  set best  {}
  for {set step 0} {$step <= 40} {incr step} {
    foreach row [list [expr {$start + $step}] [expr {$start - $step}]] {
      set y     [expr {$core_y0 + $row * $row_height}]
      set phase [expr {fmod($y + $height - $sram_top_offset, $sram_track_period)}]
      set miss  [expr {min($phase, $sram_track_period - $phase)}]
      if {$miss < 0.1} { return $y }
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $y $miss] }
    }
  }
  utl::warn FLW 101 "no row near y = $target meets the SRAM track rule, taking [lindex $best 0]"
  lindex $best 0
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 102 [format "%-28s %-3s at (%8.2f, %8.2f)" [$inst getName] $orient $x $y]
}

# ---------------------------------------------------------------- tile row
set tiles [insts_of $tile_master]
if {[llength $tiles] != 4} {
  utl::error FLW 103 "expected four $tile_master instances, found [llength $tiles]"
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $site_width + 1e-6) * $site_width}]
set row_width  [expr {3 * $tile_pitch + $tile_width}]
set tile_x     [site_x [expr {$centre_x - $row_width / 2.0}] down]
foreach tile $tiles {
  place_fixed $tile $tile_x $core_y0 R0
  set tile_x [expr {$tile_x + $tile_pitch}]
}

# ---------------------------------------------------------------- SRAM rows
# The lower row is mirrored so that port 1's read data faces the datapath
# band below it. The upper row stays upright with port 0 facing the access
# channel between the rows.
set srams {}
foreach sram [insts_of $sram_master] {
  if {![regexp {u_ram_([a-z]+[0-9])} [$sram getName] -> key]} {
    utl::error FLW 104 "cannot tell which SRAM [$sram getName] is"
  }
  dict set srams $key $sram
}
if {[lsort [dict keys $srams]] ne {ctg0 ctg1 dyn0 dyn1 itr0 itr1}} {
  utl::error FLW 105 "expected the SRAMs dyn0 dyn1 ctg0 ctg1 itr0 itr1, found [dict keys $srams]"
}
lassign [master_size [dict get $srams dyn0]] sram_width sram_height

# The height left over by the tiles and the two SRAM rows is divided
# between the datapath band and the access channel, and the rest goes to
# the host band under the north edge.
lassign $band_shares datapath_share access_share
set tile_top  [expr {$core_y0 + $tile_height}]
set spare     [expr {$core_y1 - $tile_top - 2 * $sram_height}]
set lower_y   [sram_row_y [expr {$tile_top + $datapath_share * $spare}] $sram_height]
set upper_y   [sram_row_y [expr {$lower_y + $sram_height + $access_share * $spare}] $sram_height]
set west_x    [site_x [expr {$centre_x - $centre_channel / 2.0 - $sram_width}] down]
set east_x    [site_x [expr {$centre_x + $centre_channel / 2.0}] up]

place_fixed [dict get $srams ctg0] $west_x $lower_y MX
place_fixed [dict get $srams ctg1] $east_x $lower_y MX
place_fixed [dict get $srams dyn0] [site_x [expr {$west_x - $sram_gap - $sram_width}] down] $lower_y MX
place_fixed [dict get $srams dyn1] [site_x [expr {$east_x + $sram_width + $sram_gap}] up] $lower_y MX
place_fixed [dict get $srams itr0] $west_x $upper_y R0
place_fixed [dict get $srams itr1] $east_x $upper_y R0

# ---------------------------------------------------------------- SRAM keep-outs
# Logic placed against the SRAMs' corners left gcell edges there over their
# capacity in global routing, where the wires into the macro's pins meet
# those that pass it. A ring of the halo's width around each SRAM is kept
# free of cells.
set halo [expr {round($macro_halo * $dbu)}]
foreach sram [dict values $srams] {
  set box [$sram getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# ---------------------------------------------------------------- channel blockages
# Soft blockages keep the placer's logic out of the narrow channels between
# side-by-side macros, whose mouths otherwise overflow in global routing.
# Buffers may still go there.
set macros [concat $tiles [dict values $srams]]
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
    if {$gap <= 0 || $gap > $channel_blockage_max} continue
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top    [expr {min([$a yMax], [$b yMax])}]
    if {$top <= $bottom} continue
    # The blockage reaches past the channel's mouths, where logic packed at
    # the SRAM corners overflowed the vertical layers (run top-route-8).
    if {[string match *sram* [[$left getMaster] getName]] && [string match *sram* [[$right getMaster] getName]]} {
      set mouth  [expr {round($channel_mouth * $dbu)}]
      set bottom [expr {max($bottom - $mouth, [$core yMin])}]
      set top    [expr {min($top + $mouth, [$core yMax])}]
    }
    set blockage [odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top]
    $blockage setSoft
    utl::info FLW 106 [format "soft blockage %6.1f um wide between %s and %s" \
      $gap [$left getName] [$right getName]]
  }
}

# The centre channel is kept clear across the access channel as well, where
# its wires turn east and west. Logic packed at that mouth overflowed the
# horizontal layers beside the channel.
set lower_box [[dict get $srams ctg0] getBBox]
set east_box  [[dict get $srams ctg1] getBBox]
set upper_box [[dict get $srams itr0] getBBox]
set blockage  [odb::dbBlockage_create $block [$lower_box xMax] [$lower_box yMax] [$east_box xMin] [$upper_box yMin]]
$blockage setSoft
utl::info FLW 107 [format "soft blockage %6.1f um wide across the access channel" \
  [expr {double([$east_box xMin] - [$lower_box xMax]) / $dbu}]]

# ---------------------------------------------------------------- taps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo
