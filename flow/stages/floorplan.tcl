# ============================================================================
# floorplan.tcl
# Outline, taps, power grid and pins of a level
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_netlist

# ---------------------------------------------------------------- level floorplan
source $flow_dir/floorplan.tcl
flow::layer_settings
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# ---------------------------------------------------------------- checks
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins are not placed: [lrange $unplaced 0 9]"
}

set utilization [flow::utilization]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "core                %.2f x %.2f um" \
  [flow::microns [[[ord::get_db_block] getCoreArea] dx]] \
  [flow::microns [[[ord::get_db_block] getCoreArea] dy]]]
puts $report [format "instances           %d" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "utilization         %.4f" $utilization]
close $report
puts [format "utilization %.4f after the floorplan" $utilization]
if {[info exists utilization_target] && abs($utilization - $utilization_target) > $utilization_tolerance} {
  error [format "utilization %.4f is off the target %.3f by more than %.3f" \
    $utilization $utilization_target $utilization_tolerance]
}

flow::save_stage 1_floorplan
