# ============================================================================
# timing_view.tcl
# Liberty view of a hardened level at one corner
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl

# Only the corner of this view is loaded. With several in one session the
# fast view would take the slow corner's clock-to-output delays.
set role     $::env(VIEW_ROLE)
set view_dir $build_dir/views
file mkdir $view_dir

# ---------------------------------------------------------------- constraints
# The view is written without the input drivers and without the source
# latency of the top's tree. The top supplies both, and would otherwise
# count them twice in every arc.
set handle [open $constraints_dir/func.sdc]
set lines  [split [read $handle] "\n"]
close $handle
set kept    {}
set dropped {driver 0 latency 0}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} { dict incr dropped driver; continue }
  if {[regexp {^\s*set_clock_latency\s+-source\M} $line]} { dict incr dropped latency; continue }
  lappend kept $line
}
dict for {kind count} $dropped {
  if {$count == 0} { error "func.sdc has no $kind line to leave out of the view" }
}
set view_sdc $view_dir/${level}_${role}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# ---------------------------------------------------------------- timing
flow::read_libraries [list $role]
read_db $build_dir/final.odb
set ::clock_tree_built 1
flow::read_constraints func $view_sdc
extract_parasitics -ext_model_file $extraction_rules

set corner [flow::corner $role]
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib.partial
file rename -force $view_dir/${level}_$corner.lib.partial $view_dir/${level}_$corner.lib
