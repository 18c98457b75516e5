# ============================================================================
# pdn.tcl
# Top power grid on met4 and met5
# ============================================================================

# ---------------------------------------------------------------- connections
# SRAM supplies are vccd1 and vssd1, the tile's are the grid's own names.
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------- core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer met4 \
  -width $strap_met4_width -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid top -layer met5 \
  -width $strap_met5_width -pitch $strap_met5_pitch -offset $strap_met5_offset \
  -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# ---------------------------------------------------------------- macro grids
# The met5 straps run over the tiles and SRAMs and drop onto their met4
# supply pins wherever they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# ---------------------------------------------------------------- feed pins
# The supply is taken only at the ends of the met5 straps, so the pins cover
# the last few microns of each strap at the outline and no more.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set feed_depth [expr {round($feed_length * $dbu)}]
set met5       [[ord::get_db_tech] findLayer met5]

foreach net_name [list $power_net $ground_net] {
  set net   [$block findNet $net_name]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set feeds 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
      foreach end {west east} {
        if {$end eq "west" && [$box xMin] > [$die xMin]} continue
        if {$end eq "east" && [$box xMax] < [$die xMax]} continue
        set x0 [expr {$end eq "west" ? [$box xMin] : [$box xMax] - $feed_depth}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x0 [$box yMin] [expr {$x0 + $feed_depth}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  utl::info FLW 301 "$net_name fed at $feeds met5 strap ends"
}
