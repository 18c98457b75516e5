# ============================================================================
# scan_en_paths.tcl
# scan_en into the top's clock gates and the tiles
# ============================================================================

source [file dirname [info script]]/load_top.tcl

# ---------------------------------------------------------------- top gates
set gates [get_cells -hier -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == SCE"]
puts "clock gates: [llength $gates], SCE pins: [llength $enables]"
if {![llength $enables]} { error "review13: no SCE pin found" }
report_checks -path_delay max -from [get_ports scan_en] -to $enables -format full_clock_expanded -digits 3
report_checks -path_delay min -from [get_ports scan_en] -to $enables -format full_clock_expanded -digits 3

set untimed 0
foreach pin $enables {
  set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -to $pin]
  if {![llength $paths]} {
    puts "untimed [get_full_name $pin]"
    incr untimed
    continue
  }
  puts [format "setup %-56s %8.3f" [get_full_name $pin] [get_property [lindex $paths 0] slack]]
}
puts "SCE pins without a timed path: $untimed"

# ---------------------------------------------------------------- tile pins
set tiles [get_pins -of_objects [get_cells -filter "ref_name == ipm_tile" *] -filter "lib_pin_name == scan_en"]
puts "tile scan_en pins: [llength $tiles]"
report_checks -path_delay max -from [get_ports scan_en] -to $tiles -digits 3
report_checks -path_delay max -unconstrained -from [get_ports scan_en] -to $tiles -digits 3
