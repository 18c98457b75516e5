# ============================================================================
# sram_input_drivers.tcl
# Driver, distance and slew of every SRAM input
# ============================================================================

source [file dirname [info script]]/load_top.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- macro boxes
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-22s %9.2f %9.2f %9.2f %9.2f" [$inst getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# ---------------------------------------------------------------- inputs
# Distance is Manhattan, from the driver's output pin to the SRAM pin.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { error "review13: $name has no driver" }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] driver_found driver_x driver_y
    if {!$found || !$driver_found} { error "review13: $name or its driver has no shape" }
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq ""} { error "review13: $name has no slew" }
    puts [format "input %-34s %-26s %-22s %7.2f um  pin %8.2f %8.2f  driver %8.2f %8.2f  slew %.4f" \
      $name [[[$driver getInst] getMaster] getName] [[$driver getInst] getName] \
      [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}] \
      [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}] [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}] $slew]
    incr count
  }
}
puts "SRAM inputs: $count"
