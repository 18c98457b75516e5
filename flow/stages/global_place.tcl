# ============================================================================
# global_place.tcl
# Timing- and routability-driven global placement
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 2_scan_swap

set_dont_use $dont_use
set_placement_padding -global -left $place_padding -right $place_padding

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

flow::save_stage 3_global_place
