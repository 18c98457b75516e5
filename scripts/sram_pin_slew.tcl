# ============================================================================
# sram_pin_slew.tcl
# Worst slew at the SRAM input pins, one corner
# ============================================================================

set flat_library_only 1
source [file dirname [info script]]/flat_timing.tcl

flat::load
flat::constraints

set sram_cell [flat::setting SLEW_SRAM]
set count     [flat::setting SLEW_SRAM_COUNT]
set report    [flat::setting SLEW_REPORT]
set corner    [flat::setting FLAT_CORNER]

set srams [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $srams] != $count} { flat::fail "[llength $srams] instances of $sram_cell, not $count" }

# ---------------------------------------------------------------- pins by group
# A bus bit joins its bus's group. Inputs tied by a constant cell are
# counted apart.
set worst {}
set constant 0
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} group
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr constant
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { flat::fail "$name has no slew" }
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew $name]
    }
  }
}
if {![dict size $worst]} { flat::fail "no SRAM input pin has a slew" }

set lines [list "# worst slew at the inputs of $count $sram_cell at $corner, in ns" \
                [format "%-10s %8s  %s" group slew pin]]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slew name
  lappend lines [format "%-10s %8.4f  %s" $group $slew $name]
}
lappend lines "inputs held constant: $constant"
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
