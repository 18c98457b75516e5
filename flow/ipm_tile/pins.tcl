# ============================================================================
# pins.tcl
# North-edge signal pins, grouped by bus
# ============================================================================

# ---------------------------------------------------------------- clock pin
# The clock pin is fixed on the met2 track nearest the die's centre line,
# so every copy of the tile has it at the same offset.
set track_offset 0.23
set track_pitch  0.46
set clock_x [expr {$track_offset + round(($die_width / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name $clock_pin -layer $pin_layer -location [list $clock_x $die_height] \
  -force_to_die_boundary

# ---------------------------------------------------------------- buses
# Ports are taken from the netlist and grouped by their name without the
# bit index, so a bus keeps its bits together and in order.
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $clock_pin} continue
  dict lappend buses [regsub {\[\d+\]$} $name {}] $name
}
dict for {bus bits} $buses {
  set bits [lsort -dictionary $bits]
  set_io_pin_constraint -pin_names $bits -region top:*
  if {[llength $bits] > 1} {
    set_io_pin_constraint -pin_names $bits -group -order
  }
}

place_pins \
  -hor_layers   met3 \
  -ver_layers   $pin_layer \
  -min_distance $pin_min_distance -min_distance_in_tracks
