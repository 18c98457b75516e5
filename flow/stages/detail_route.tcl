# ============================================================================
# detail_route.tcl
# Detailed route on met1 to met4
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::load_stage 6_global_route

# ---------------------------------------------------------------- route
detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -verbose              1

# ---------------------------------------------------------------- checks
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "antenna violations after detailed route: $antennas"

flow::save_stage 7_detail_route
