# ============================================================================
# clock_report.tcl
# Insertion and skew of clk across ipm_top and its tiles
# ============================================================================

set flat_library_only 1
source [file dirname [info script]]/flat_timing.tcl

set tiles [flat::load]
flat::constraints

set clock           [flat::setting CLOCK_NAME]
set insertion_limit [flat::setting CLOCK_INSERTION_LIMIT]
set skew_limit      [flat::setting CLOCK_SKEW_LIMIT]
set sram_cell       [flat::setting CLOCK_SRAM]
set report          [flat::setting CLOCK_REPORT]
set corner          [flat::setting FLAT_CORNER]

# ---------------------------------------------------------------- arrivals
# An arrival is midway between the early and the late rising edge, as in
# the port budgets, and counted from the arrival at the clock port.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp "\\($::clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    flat::fail "no rising arrival of $::clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set origin [arrival [get_ports $clock]]
proc insertion {pin} { expr {[arrival $pin] - $::origin} }

proc summary {times} {
  set count [llength $times]
  list $count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / double($count)}] [tcl::mathfunc::max {*}$times]
}

# ---------------------------------------------------------------- registers by unit
# A tile's registers form one group. The top's registers are grouped by the
# first part of their name, which is the unit that holds them.
set groups {}
set all_times {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set name [get_full_name $cell]
  if {[regexp {^([^/]+)/} $name -> tile]} {
    set group "$tile registers"
  } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    set group $unit
  } else {
    set group "top level"
  }
  set time [insertion $pin]
  dict lappend groups $group $time
  dict lappend names $group $name
  lappend all_times $time
}
if {![dict size $groups]} { flat::fail "$clock reaches no register" }
foreach tile $tiles {
  if {![dict exists $groups "$tile registers"]} { flat::fail "no register of $tile is on $clock" }
}

# ---------------------------------------------------------------- tile clock ports
# The tile pin is a hierarchical pin, so its arrival is taken at the tile's
# first clock load, which sits next to the pin.
set port_times {}
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets $tile/$clock] -filter "direction == input"]
  set loads [lsearch -all -inline -glob [lmap pin $loads { get_full_name $pin }] $tile/*]
  if {![llength $loads]} { flat::fail "$tile/$clock has no load inside the tile" }
  set times [lmap name $loads { insertion [get_pins $name] }]
  dict set port_times $tile [tcl::mathfunc::min {*}$times]
}

# ---------------------------------------------------------------- SRAM clock pins
set sram_rows {}
set srams [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $srams] == 0} { flat::fail "no $sram_cell instance found" }
foreach sram $srams {
  set name [get_full_name $sram]
  regexp {^(.*)\.u_macro$} $name -> wrapper
  foreach {pin port} {clk0 p0_rdata clk1 p1_rdata} {
    set time [insertion [get_pins $name/$pin]]
    lappend all_times $time
    set captures {}
    dict for {group members} $names {
      foreach member $members time_of [dict get $groups $group] {
        if {[string first "$wrapper.$port" $member] == 0} { lappend captures $time_of }
      }
    }
    if {![llength $captures]} { flat::fail "no $port capture register found for $name" }
    lappend sram_rows [list $name/$pin $time [lindex [summary $captures] 2]]
  }
}

# ---------------------------------------------------------------- report
lassign [summary $all_times] count first mean last
set skew [expr {$last - $first}]
set misses {}
if {$last > $insertion_limit} {
  lappend misses [format "insertion %.3f ns is over %.1f ns" $last $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}

set lines {}
lappend lines "# clock $clock at $corner, insertion from the $clock pin in ns"
lappend lines "# top netlist [flat::setting FLAT_TOP_NETLIST]"
lappend lines "# top SPEF    [flat::setting FLAT_TOP_SPEF]"
lappend lines "# tile SPEF   [flat::setting FLAT_TILE_SPEF]"
lappend lines ""
lappend lines [format "%-36s %8s" "tile clock port" insertion]
dict for {tile time} $port_times {
  lappend lines [format "%-36s %8.3f" $tile/$clock $time]
}
lappend lines ""
lappend lines [format "%-36s %6s %8s %8s %8s" "register group" count min mean max]
foreach group [lsort [dict keys $groups]] {
  lappend lines [format "%-36s %6d %8.3f %8.3f %8.3f" $group {*}[summary [dict get $groups $group]]]
}
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s" "SRAM clock pin" pin capture "pin-cap"]
foreach row $sram_rows {
  lassign $row name time capture
  lappend lines [format "%-36s %8.3f %8.3f %8.3f" $name $time $capture [expr {$time - $capture}]]
}
lappend lines ""
lappend lines [format "%-36s %d" "sinks" $count]
lappend lines [format "%-36s %8.3f (limit %.1f)" "insertion, max" $last $insertion_limit]
lappend lines [format "%-36s %8.3f" "insertion, mean" $mean]
lappend lines [format "%-36s %8.3f" "insertion, min" $first]
lappend lines [format "%-36s %8.3f (limit %.1f)" "skew" $skew $skew_limit]
lappend lines [format "%-36s %s" "result" [expr {[llength $misses] ? "FAIL: [join $misses {; }]" : "pass"}]]

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $misses]} { exit 1 }
