# ============================================================================
# global_route.tcl
# Global route, repair on routed estimates and antenna diodes
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::load_stage 5_clock_tree

set slow [flow::corner slow]
set fast [flow::corner fast]
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

# ---------------------------------------------------------------- route
# The adjustments are set here and not before placement, where the placer
# would read them as crowding and spread the cells.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt
flow::check_congestion $report_dir/congestion.rpt

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# A level that gives its case inputs a margin has their trees repaired again
# on the routed estimates, with the case lifted, and the case restored for
# the timing repair.
if {[info exists case_route_margin]} {
  foreach port $case_inputs {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $case_route_margin -cap_margin $case_cap_margin
  report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_case_limits.rpt
  flow::read_constraints func
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
flow::read_constraints shift
repair_timing -hold -hold_margin $hold_margin
flow::read_constraints func
detailed_placement
file delete -force $report_dir/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
flow::check_congestion $report_dir/congestion_repair.rpt

# ---------------------------------------------------------------- antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
check_antennas -report_file $report_dir/global_route_antennas.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -scenes $fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/global_route_hold.rpt
report_tns > $report_dir/global_route_tns.rpt

flow::save_stage 6_global_route
