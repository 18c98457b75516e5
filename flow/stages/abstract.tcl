# ============================================================================
# abstract.tcl
# LEF abstract and netlists of a hardened level
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::read_libraries {slow}
set stage    [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir
read_db $build_dir/$stage.odb

# ---------------------------------------------------------------- abstract
# Every routing layer is blocked over the die, so the level above routes
# over it only on the layers above its own and reaches its pins from the
# die edge.
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.partial

# ---------------------------------------------------------------- netlists
# Taps and fill hold no devices and are left out of both netlists. The one
# with supply pins is for LVS, the other for simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $view_dir/$level.v.partial
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/$level.pg.v.partial

foreach name [list $level.lef $level.v $level.pg.v] {
  file rename -force $view_dir/$name.partial $view_dir/$name
}
