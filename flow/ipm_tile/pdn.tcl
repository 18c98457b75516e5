# ============================================================================
# pdn.tcl
# Tile grid of met1 rails and met4 straps
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------- grid
# The met4 straps are the tile's supply pins. The top's met5 straps cross
# them and drop their vias wherever they meet.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer met4 \
  -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {met1 met4}

pdngen
