# ============================================================================
# check_placed.tcl
# Placed timing reports and checks of the placed database
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 4_scan_stitch

set block    [ord::get_db_block]
set slow     [flow::corner slow]
set fast     [flow::corner fast]
set failures {}

proc fail {check text} {
  lappend ::failures [list $check $text]
  puts "FAIL $check: $text"
}

# ---------------------------------------------------------------- timing reports
estimate_parasitics -placement

report_checks -path_delay max -scenes $slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/placed_setup.rpt
report_checks -path_delay min -scenes $fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/placed_hold.rpt
report_checks -path_delay max -scenes $slow -format end -group_path_count 20 \
  -digits 3 > $report_dir/placed_setup_ends.rpt
check_setup -verbose > $report_dir/placed_check_setup.rpt

# ---------------------------------------------------------------- report contents
# The checks below read the reports as written, so a report that lost a
# section or changed its layout fails here instead of passing empty.
proc read_report {name} {
  set path $::report_dir/$name
  if {![file exists $path]} { error "report $name was not written" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc path_summary {name} {
  set text [read_report $name]
  foreach field {Startpoint Endpoint} {
    if {![regexp -line "^$field: (\\S+)" $text -> value]} {
      error "report $name has no $field line"
    }
    dict set summary $field $value
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "report $name has no slack line"
  }
  dict set summary slack $slack
  return $summary
}

set setup [path_summary placed_setup.rpt]
set hold  [path_summary placed_hold.rpt]

if {[dict get $setup slack] < $placed_setup_target} {
  fail setup_slack "worst setup slack [dict get $setup slack] ns at $slow is below the target $placed_setup_target ns"
}

set unchecked [read_report placed_check_setup.rpt]
foreach line [split $unchecked "\n"] {
  if {[string trim $line] ne ""} {
    fail constrained "check_setup: [string trim $line]"
  }
}

# ---------------------------------------------------------------- other modes
# Each further mode's SDC is read after the functional one, strictly, and
# checked for unconstrained endpoints. Every mode's file sets all that
# func.sdc sets, so nothing of the functional mode is left behind.
set modes {}
foreach file [lsort [glob -nocomplain $constraints_dir/*.sdc]] {
  set mode [file rootname [file tail $file]]
  if {$mode eq "func"} continue
  if {[catch {flow::read_constraints $mode} message]} {
    fail sdc_$mode $message
    continue
  }
  report_checks -path_delay max -scenes $slow -format full_clock_expanded \
    -digits 3 > $report_dir/placed_${mode}_setup.rpt
  report_checks -path_delay min -scenes $fast -format full_clock_expanded \
    -digits 3 > $report_dir/placed_${mode}_hold.rpt
  check_setup -verbose > $report_dir/placed_${mode}_check_setup.rpt
  dict set modes $mode setup [path_summary placed_${mode}_setup.rpt]
  dict set modes $mode hold  [path_summary placed_${mode}_hold.rpt]
  foreach line [split [read_report placed_${mode}_check_setup.rpt] "\n"] {
    if {[string trim $line] ne ""} {
      fail constrained_$mode "check_setup: [string trim $line]"
    }
  }
}

# ---------------------------------------------------------------- macros
# A macro must be placed and fixed, lie in the core on the site grid, keep an
# upright or mirrored orientation and overlap no other macro.
set core      [$block getCoreArea]
set site      [[lindex [$block getRows] 0] getSite]
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name reaches outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
      ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    fail macros "$name is off the site grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    fail macros "$name has orientation [$macro getOrient]"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance is on a supply net, and each supply net
# has its grid and its pins on the supply pin layer.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$loose < 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a [[$iterm getMTerm] getSigType] net"
      }
      incr loose
    }
  }
}
if {$loose > 10} { fail supply "[expr {$loose - 10}] more supply pins are unconnected" }

foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail supply "supply net $net_name is missing"; continue }
  if {[llength [$net getSWires]] == 0} { fail supply "$net_name has no grid" }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  if {$supply_pin_layer ni $pin_layers} {
    fail supply "$net_name has no pin on $supply_pin_layer"
  }
  if {![check_power_grid -net $net_name -floorplanning]} {
    fail supply "the grid of $net_name is not connected throughout"
  }
}

# ---------------------------------------------------------------- pins
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box  [$bterm getBBox]
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge top }
  if {[$box yMin] == [$die yMin]} { set edge bottom }
  if {[$box xMin] == [$die xMin]} { set edge left }
  if {[$box xMax] == [$die xMax]} { set edge right }
  if {$edge ni $pin_edges} {
    fail pins "[$bterm getName] is on edge '$edge', not on $pin_edges"
  }
}

# ---------------------------------------------------------------- scan chains
# Each chain is followed from its scan input through the flops' scan inputs
# to its scan output, and every scan flop must lie on exactly one chain.
set on_chain {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set net    [[$block findBTerm $scan_in] getNet]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$next ne ""} { fail scan "$scan_in branches at [$net getName]" }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      fail scan "[$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$next getName] $scan_in
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  if {$net ne $out_net} { fail scan "$scan_in does not end at $scan_out" }
  if {$length > $scan_max_length} { fail scan "$scan_in holds $length flops, over $scan_max_length" }
  dict set chain_length $scan_in $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail scan "[$inst getName] is on no chain"
  }
}

# ---------------------------------------------------------------- summary
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} { incr cells }
}

set summary [open $report_dir/placed_summary.rpt w]
puts $summary [format "%-22s %s" level $level]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" "scan flops" $scan_flops]
dict for {chain length} $chain_length {
  puts $summary [format "%-22s %d" "chain $chain" $length]
}
puts $summary [format "%-22s %.4f" utilization [flow::utilization]]
puts $summary [format "%-22s %.3f ns (%s)" "worst setup slack" [dict get $setup slack] $slow]
puts $summary [format "%-22s %s" "  from" [dict get $setup Startpoint]]
puts $summary [format "%-22s %s" "  to" [dict get $setup Endpoint]]
puts $summary [format "%-22s %.3f ns (%s)" "worst hold slack" [dict get $hold slack] $fast]
puts $summary [format "%-22s %s" "  from" [dict get $hold Startpoint]]
puts $summary [format "%-22s %s" "  to" [dict get $hold Endpoint]]
dict for {mode paths} $modes {
  puts $summary [format "%-22s %.3f ns (%s)" "$mode setup slack" [dict get $paths setup slack] $slow]
  puts $summary [format "%-22s %.3f ns (%s)" "$mode hold slack" [dict get $paths hold slack] $fast]
}
puts $summary [format "%-22s %d" failures [llength $failures]]
foreach failure $failures {
  puts $summary [format "  %-20s %s" {*}$failure]
}
close $summary

if {[llength $failures]} {
  error "[llength $failures] checks of the placed database failed; see $report_dir/placed_summary.rpt"
}
set ok [open $build_dir/placed.ok w]
puts $ok [format "setup %.3f" [dict get $setup slack]]
close $ok
