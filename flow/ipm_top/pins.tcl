# ============================================================================
# pins.tcl
# North-edge signal pins in the host subsystem's order
# ============================================================================

# ---------------------------------------------------------------- pin list
set pins {}
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pins "$name\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    lappend pins $line
  } else {
    close $handle
    utl::error FLW 201 "unreadable line in $pin_order_file: $line"
  }
}
close $handle

set listed [lsort $pins]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set ports [lsort $ports]
if {$listed ne $ports} {
  set missing {}
  foreach port $ports { if {$port ni $pins} { lappend missing $port } }
  set extra {}
  foreach pin $pins { if {$pin ni $ports} { lappend extra $pin } }
  utl::error FLW 202 "pin order and netlist differ: not listed {$missing}, not in netlist {$extra}"
}

# ---------------------------------------------------------------- positions
# The clock pin sits on the met2 track nearest the die's centre line and the
# rest follow it at a fixed pitch, west and east.
set track_offset 0.23
set track_pitch  0.46
set clock_index  [lsearch -exact $pins $clock_pin]
set clock_x      [expr {$track_offset + round(($die_width / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
set first_x      [expr {$clock_x - $clock_index * $pin_pitch}]
set last_x       [expr {$first_x + ([llength $pins] - 1) * $pin_pitch}]
if {$first_x < $core_margin || $last_x > $die_width - $core_margin} {
  utl::error FLW 203 [format "pins run from %.2f to %.2f um, beyond the core" $first_x $last_x]
}

set pin_y [expr {$die_height - $pin_depth / 2.0}]
set index 0
foreach pin $pins {
  place_pin \
    -pin_name $pin \
    -layer    $pin_layer \
    -location [list [expr {$first_x + $index * $pin_pitch}] $pin_y] \
    -pin_size [list $pin_width $pin_depth]
  incr index
}
utl::info FLW 204 [format "%d pins from x = %.2f to %.2f, %s at %.2f" \
  [llength $pins] $first_x $last_x $clock_pin $clock_x]
