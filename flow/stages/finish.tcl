# ============================================================================
# finish.tcl
# Fill and final database
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::load_stage 7_detail_route

# ---------------------------------------------------------------- changes
source $flow_dir/eco.tcl

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement

flow::save_stage final

