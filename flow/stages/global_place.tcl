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

if {[info exists place_keep_repairs_below]} {
  estimate_parasitics -placement
  repair_design
}

flow::save_stage 3_global_place
