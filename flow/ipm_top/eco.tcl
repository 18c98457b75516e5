# ============================================================================
# eco.tcl
# Engineering changes of ipm_top, on the routed database
# ============================================================================

# ---------------------------------------------------------------- slew repair
# Repair before routing works on the platform's layer estimates, which are
# lighter than the kit's maximum RC that the slow corner is judged with.
# Here the routed wires are extracted with the maximum rules, the slow
# corner reads them, and repair_design buffers against them with a margin.
# Only nets whose pins were added, moved or resized lose their wires and are
# routed again.
namespace eval eco {}

proc eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $cells
}

proc eco::changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

set eco_slow     [flow::corner slow]
set eco_fast     [flow::corner fast]
set eco_spef     $build_dir/eco/max_rc.spef
set eco_spef_min $build_dir/eco/min_rc.spef
file mkdir [file dirname $eco_spef]

extract_parasitics -ext_model_file $eco_rules_min
write_spef $eco_spef_min
extract_parasitics -ext_model_file $eco_rules_max
write_spef $eco_spef
read_spef -corner $eco_slow $eco_spef
read_spef -corner $eco_fast $eco_spef_min

# Sign-off holds nets under case analysis to the slew limit too, while the
# timer and the repair skip them as long as the case is set. The scan enable
# reached 0.675 ns at its flops' SCE pins in the first sign-off of this
# layout, so the case inputs are repaired with their case lifted.
foreach port $case_inputs {
  unset_case_analysis [get_ports $port]
}

report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits_before.rpt

set eco_before [eco::snapshot]

# This session starts from the saved database, which keeps no routing
# settings, so the ECO's routes are held to the same adjustments as the
# global route stage. Left at the router's own, 13 edges in the host's
# channel stayed over in run top-route-14.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# repair_design leaves clock nets alone. A tree buffer whose net breaks the
# slew limit at the maximum RC is given the largest clock buffer instead: in
# trial top-route-4c two clkbuf_8 drivers of 16 leaf buffers and an SRAM's
# clock buffers reached 0.64 ns.
set eco_clock_drivers {}
set handle [open $report_dir/eco_limits_before.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set eco_clock_drivers [[$candidate getInst] getName] [$candidate getInst]
    }
  }
}
close $handle
set eco_clock_upsized 0
dict for {name inst} $eco_clock_drivers {
  if {[[$inst getMaster] getName] in $eco_clock_weak_buffers} {
    replace_cell $inst $eco_clock_strong_buffer
    incr eco_clock_upsized
  }
}
puts "eco: $eco_clock_upsized clock tree buffers upsized"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# ---------------------------------------------------------------- timing
# The last setup and hold misses are repaired on the extracted wires, slow
# at the maximum RC and fast at the minimum, in func and, for hold, in
# shift. The extraction of run top-route-5 showed the clock tree's gated
# branches 0.6 ns apart in places where the placement estimate had them
# within 0.2 ns.
flow::read_constraints func
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
flow::read_constraints shift
repair_timing -hold -hold_margin $eco_hold_margin
flow::read_constraints func
foreach port $case_inputs {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement
set eco_nets [eco::changed_nets $eco_before]
puts "eco: [llength $eco_nets] nets lose their wires"
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file delete -force $report_dir/congestion_eco.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
flow::check_congestion $report_dir/congestion_eco.rpt

detailed_route \
  -output_drc           $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -verbose              1

# ---------------------------------------------------------------- check
# The routed result is extracted again with the same rules and held to the
# limits.
extract_parasitics -ext_model_file $eco_rules_max
write_spef $eco_spef
read_spef -corner $eco_slow $eco_spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits_after.rpt
set handle [open $report_dir/eco_limits_after.rpt]
set eco_limits [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
if {$eco_limits > 0} {
  error "eco: $eco_limits pins over the slew or capacitance limit at the maximum RC; see $report_dir/eco_limits_after.rpt"
}
set eco_antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: antenna violations after the change: $eco_antennas"

set eco_drc 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set handle [open $report_dir/eco_route_drc.rpt]
  set eco_drc [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$eco_drc > 0} {
  error "eco: detailed route leaves $eco_drc violations; see $report_dir/eco_route_drc.rpt"
}
