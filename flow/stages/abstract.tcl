# ============================================================================
# abstract.tcl
# LEF abstract and netlist of a hardened level
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::read_libraries {slow}
read_db $build_dir/final.odb

set view_dir $build_dir/views
file mkdir $view_dir

# ---------------------------------------------------------------- abstract
# Every routing layer is blocked over the die, so the top routes over the
# tile only on met5 and reaches its pins from the die edge.
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.partial
file rename -force $view_dir/$level.lef.partial $view_dir/$level.lef

# ---------------------------------------------------------------- netlist
file copy -force $build_dir/final.v $view_dir/$level.v
