# ============================================================================
# global_place.tcl
# Timing- and routability-driven global placement
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 2_scan_swap

set_dont_use $dont_use
set_placement_padding -global -left $place_padding -right $place_padding

# A level that sets place_keep_repairs_below has the placer keep the
# repairs of its timing-driven rounds only below that overflow, and repairs
# the design rules once more on the finished placement.
set keep_repairs {}
if {[info exists place_keep_repairs_below]} {
  set keep_repairs [list -keep_resize_below_overflow $place_keep_repairs_below]
}
global_placement \
  -timing_driven \
  -routability_driven \
  {*}$keep_repairs \
  -density $place_density

# ---------------------------------------------------------------- SRAM input drivers
# A level that names an SRAM driver gives every switching SRAM input but the
# clocks, which the clock stage drives, a buffer of its own just outside the
# macro edge nearest the pin, so that the pin's slew stays within the
# run-time Liberty's limit. The drivers and their wires to the pins are
# kept from later repairs, which put a cell of their own between 133 of 318
# drivers and their pins in run top-route-11 (design review DR-89).
if {[info exists sram_driver_cell]} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set drivers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match clk* $pin_name]} continue
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set source [[$other getInst] getMaster] }
      }
      if {$source eq "" && [llength [$net getBTerms]] == 0} continue
      if {$source ne "" && [string match $sram_driver_skip [$source getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { utl::error FLW 430 "[$inst getName]/$pin_name has no shape" }
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      set edges [list \
        [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $sram_driver_offset}] $y] \
        [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $sram_driver_offset}] $y] \
        [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $sram_driver_offset}]] \
        [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $sram_driver_offset}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] gap driver_x driver_y
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin_name"]]
      set driver [insert_buffer -buffer_cell $sram_driver_cell -load_pins $pin \
        -location [list $driver_x $driver_y] -buffer_name sram_driver -net_name sram_driver_net]
      set_dont_touch $driver
      set_dont_touch [get_nets -of_objects $pin]
      incr drivers
    }
  }
  utl::info FLW 431 "$drivers SRAM input drivers placed at the macros' pin edges"
}

if {[info exists place_keep_repairs_below]} {
  estimate_parasitics -placement
  repair_design
}

flow::save_stage 3_global_place
