# ============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- scan enable
set enable_net [[$block findBTerm $scan_enable] getNet]

# ---------------------------------------------------------------- twins
set twins {}
foreach {plain twin} $scan_twins {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "scan twin $twin of $plain is not in the cell library" }
  dict set twins $plain $master
}

# ---------------------------------------------------------------- swap
# The twin keeps the flop's name and connections. Its scan input is tied to
# its own output until the chains are stitched after global placement.
set swapped    0
set unmatched  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match $clock_gate_pattern $master_name]} {
      lappend unmatched "[$inst getName] ($master_name)"
    }
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    dict set nets Q $q_net
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $enable_net
  [$twin findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
if {[llength $unmatched]} {
  error "[llength $unmatched] sequential cells have no scan twin: [lrange $unmatched 0 9]"
}

# ---------------------------------------------------------------- clock gates
# Every clock gate must open in shift, so its test enable is the scan enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne $enable_net} {
    set source [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    error "clock gate [$inst getName] takes its test enable from $source, not $scan_enable"
  }
  incr gates
}

global_connect
puts "scan swap: $swapped flops swapped, $gates clock gates on $scan_enable"
set report [open $report_dir/scan_swap.rpt w]
puts $report "flops swapped       $swapped"
puts $report "clock gates         $gates"
puts $report [format "utilization         %.4f" [flow::utilization]]
close $report

flow::save_stage 2_scan_swap
