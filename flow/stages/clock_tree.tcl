# ============================================================================
# clock_tree.tcl
# Clock tree, timing repair and legal placement
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 4_scan_stitch

set slow [flow::corner slow]
set fast [flow::corner fast]
set_dont_use $dont_use

# ---------------------------------------------------------------- port buffers
# Every port that switches gets a buffer of its own. Inputs under case
# analysis are skipped by buffer_ports and get theirs by hand.
buffer_ports
foreach port $case_inputs {
  set net [get_nets -of_objects [get_ports $port]]
  if {[llength [get_pins -of_objects $net]] == 0} continue
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# A level whose design rules were repaired on the finished placement can
# have a repair buffer as an input port's only load, which buffer_ports then
# takes for the port's buffer. The timing repair took such a buffer out
# behind presetn in run top-route-9, so these are kept from later repairs.
if {[info exists place_keep_repairs_below]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}

# ---------------------------------------------------------------- design rules
estimate_parasitics -placement
repair_design
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------- tree
source $flow_dir/clock.tcl

# The port delays count from the mean arrival at the registers, which is
# known only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
flow::read_constraints
estimate_parasitics -placement

set report [open $report_dir/clock_tree.rpt w]
foreach corner [list $slow $fast] {
  lassign [flow::clock_insertion $clock_pin $corner] first mean last count
  puts $report [format "%-14s registers %5d  insertion min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
    $corner $count $first $mean $last [expr {$last - $first}]]
}
close $report
report_clock_skew >> $report_dir/clock_tree.rpt

# ---------------------------------------------------------------- repair
# Hold is repaired in shift too, where every scan input follows the output
# of the flop before it. Those paths exist only in shift and cost the
# functional mode nothing.
set cells_before [llength [get_cells *]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
flow::read_constraints shift
repair_timing -hold -hold_margin $hold_margin
flow::read_constraints func
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
report_checks -path_delay max -scenes $slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/clock_tree_setup.rpt
report_checks -path_delay min -scenes $fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/clock_tree_hold.rpt
report_tns > $report_dir/clock_tree_tns.rpt
puts [format "cells %d before repair, %d after; utilization %.4f" \
  $cells_before [llength [get_cells *]] [flow::utilization]]

flow::save_stage 5_clock_tree
