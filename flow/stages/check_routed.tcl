# ============================================================================
# check_routed.tcl
# Extracted timing, figures and checks of the routed database
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
set ::clock_tree_built 1
flow::load_stage final

set block    [ord::get_db_block]
set slow     [flow::corner slow]
set fast     [flow::corner fast]
set failures {}

proc fail {check text} {
  lappend ::failures [list $check $text]
  puts "FAIL $check: $text"
}

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ---------------------------------------------------------------- timing
set timing {}
foreach mode {func shift} {
  flow::read_constraints $mode
  report_checks -path_delay max -scenes $slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/routed_${mode}_setup.rpt
  report_checks -path_delay min -scenes $fast -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/routed_${mode}_hold.rpt
  foreach corner [list $slow $fast] {
    set setup [worst_slack -max -scene $corner]
    set hold  [worst_slack -min -scene $corner]
    dict set timing $mode $corner [list $setup [total_negative_slack -max -scene $corner] $hold]
    if {$setup < 0} { fail setup "$mode at $corner misses setup by [format %.3f $setup] ns" }
    if {$hold < 0}  { fail hold "$mode at $corner misses hold by [format %.3f $hold] ns" }
  }
}
flow::read_constraints func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_limits.rpt

# ---------------------------------------------------------------- clock gates
# The enable of each clock gate against the gate's clock, in func
proc worst_to {pins kind corner} {
  with_output_to_variable report [list report_checks -to $pins -path_delay $kind -scenes $corner -format end -digits 3]
  if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
    error "no $kind path to a clock gate enable in $corner"
  }
  return $slack
}
set gates [get_cells -filter "ref_name =~ $clock_gate_pattern" *]
if {![llength $gates]} { error "no clock gate matches $clock_gate_pattern" }
set enables [get_pins -of_objects $gates -filter "direction == input && name == GATE"]
set gate_setup [worst_to $enables max $slow]
set gate_hold  [worst_to $enables min $fast]
report_checks -to $enables -path_delay max -scenes $slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/routed_gate_setup.rpt
report_checks -to $enables -path_delay min -scenes $fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/routed_gate_hold.rpt
if {$gate_setup < 0} { fail gate_setup "clock gate enables miss setup by $gate_setup ns" }
if {$gate_hold < 0}  { fail gate_hold "clock gate enables miss hold by $gate_hold ns" }
report_clock_skew > $report_dir/routed_skew.rpt

# ---------------------------------------------------------------- areas
# Fill is left out of the cell area, taps are kept in the utilization.
set cell_area 0.0
set tap_area  0.0
set hold_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
  switch [$master getType] {
    CORE_SPACER  { continue }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}]; continue }
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set hold 0
  foreach pattern $hold_cell_names   { if {[string match $pattern [$inst getName]]} { set hold 1 } }
  foreach pattern $hold_cell_masters { if {[string match $pattern [$master getName]]} { set hold 1 } }
  if {$hold} { set hold_area [expr {$hold_area + $area}] }
}
set core [$block getCoreArea]
set core_area   [expr {[flow::microns [$core dx]] * [flow::microns [$core dy]]}]
set utilization [expr {($cell_area + $tap_area) / $core_area}]
set hold_share  [expr {$hold_area / $cell_area}]
if {$hold_share > $hold_area_limit} {
  fail hold_cells [format "hold cells take %.2f%% of the cell area, over %.2f%%" \
    [expr {100.0 * $hold_share}] [expr {100.0 * $hold_area_limit}]]
}

# ---------------------------------------------------------------- antennas
set antennas [check_antennas -report_file $report_dir/routed_antennas.rpt]
if {$antennas != 0} { fail antennas "$antennas antenna violations" }

# ---------------------------------------------------------------- summary
set summary [open $report_dir/routed_summary.rpt w]
puts $summary [format "%-26s %s" level $level]
puts $summary [format "%-26s %d" cells $cells]
puts $summary [format "%-26s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-26s %.1f um2 (%.2f%%)" "hold cell area" $hold_area [expr {100.0 * $hold_share}]]
puts $summary [format "%-26s %.4f" "utilization before fill" $utilization]
puts $summary [format "%-26s %d" "antenna violations" $antennas]
dict for {mode corners} $timing {
  dict for {corner values} $corners {
    lassign $values setup tns hold
    puts $summary [format "%-26s setup %7.3f  tns %8.3f  hold %7.3f ns" "$mode $corner" $setup $tns $hold]
  }
}
puts $summary [format "%-26s setup %7.3f ns (%s), hold %7.3f ns (%s), %d gates" "clock gate enables" \
  $gate_setup $slow $gate_hold $fast [llength $gates]]
foreach corner [list $slow $fast] {
  lassign [flow::clock_insertion $clock_pin $corner] first mean last count
  puts $summary [format "%-26s min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
    "insertion $corner" $first $mean $last [expr {$last - $first}]]
}
puts $summary [format "%-26s %d" failures [llength $failures]]
foreach failure $failures {
  puts $summary [format "  %-24s %s" {*}$failure]
}
close $summary

if {[llength $failures]} {
  error "[llength $failures] checks of the routed database failed; see $report_dir/routed_summary.rpt"
}
set ok [open $build_dir/routed.ok w]
puts $ok [format "setup %.3f hold %.3f" [lindex [dict get $timing func $slow] 0] [lindex [dict get $timing func $fast] 2]]
close $ok
