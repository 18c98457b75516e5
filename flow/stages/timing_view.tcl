# ============================================================================
# timing_view.tcl
# Liberty view and parasitics at one corner
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl

# Only the corner of this view is loaded. With several in one session the
# fast view would take the slow corner's clock-to-output delays.
set role       $::env(VIEW_ROLE)
set leave_out  $::env(VIEW_LEAVE_OUT)
set stage      [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir   [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

# ---------------------------------------------------------------- constraints
# The view is written without the input drivers and, in the tile, without
# the source latency of the top's tree. The level above supplies both, and
# would otherwise count them twice in every arc. It is also written without
# the functional mode's case on scan_en, so that its arcs into the SCE pins
# and test enables stand in the view and the level above times them in
# shift; in its functional mode the level above holds scan_en at 0 itself.
# Commands are taken whole, so a driver line continued onto the next ones
# goes out with them.
set handle [open $constraints_dir/func.sdc]
set lines  [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set patterns {
  driver  {^\s*set_driving_cell\M}
  latency {^\s*set_clock_latency\s+-source\M}
  scan    {^\s*set_case_analysis\s+0\s+\[get_ports\s+scan_en\]}
}
set kept    {}
set dropped {}
set command ""
foreach line $lines {
  append command $line "\n"
  if {[regexp {\\$} $line] || ![info complete $command]} continue
  set kind ""
  dict for {name pattern} $patterns {
    if {$name in $leave_out && [regexp $pattern $command]} { set kind $name }
  }
  if {$kind eq ""} {
    append kept $command
  } else {
    dict incr dropped $kind
  }
  set command ""
}
if {$command ne ""} { error "func.sdc ends inside a command" }
foreach kind $leave_out {
  if {![dict exists $dropped $kind]} { error "func.sdc has no $kind line to leave out of the view" }
}
set view_sdc $view_dir/${level}_${role}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $kept
close $handle

# ---------------------------------------------------------------- timing
flow::read_libraries [list $role]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
flow::read_constraints func $view_sdc
set corner [flow::corner $role]

# ---------------------------------------------------------------- parasitics
# The timer sees the extracted wires only once they are written and read
# back, so the view is timed on the SPEF that is handed off with it. A view
# of a placed stage, which has no wires yet, takes the placement estimate.
set spef $view_dir/${level}_$corner.spef
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $spef.partial
  read_spef $spef.partial
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- model
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib.partial
if {$stage eq "final"} { file rename -force $spef.partial $spef }
file rename -force $view_dir/${level}_$corner.lib.partial $view_dir/${level}_$corner.lib
