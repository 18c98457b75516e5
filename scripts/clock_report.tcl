# ============================================================================
# clock_report.tcl
# Clock insertion and skew of ipm_top and its tiles
# ============================================================================

set flat_library_only 1
source [file dirname [info script]]/flat_timing.tcl

set tiles [flat::load]
flat::constraints

set clock           [flat::setting CLOCK_NAME]
set other_clock     [flat::setting CLOCK_OTHER]
set units           [flat::setting CLOCK_UNITS]
set insertion_limit [flat::setting CLOCK_INSERTION_LIMIT]
set skew_limit      [flat::setting CLOCK_SKEW_LIMIT]
set sram_cell       [flat::setting CLOCK_SRAM]
set sram_count      [flat::setting CLOCK_SRAM_COUNT]
set report          [flat::setting CLOCK_REPORT]
set corner          [flat::setting FLAT_CORNER]

# ---------------------------------------------------------------- arrivals
# An arrival is midway between the early and the late rising edge, as in
# the port budgets, and counted from the arrival at the clock's own port.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    flat::fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set origins {}
foreach name [list $clock $other_clock] {
  dict set origins $name [arrival [get_ports $name] $name]
}
proc insertion {pin {clock ""}} {
  if {$clock eq ""} { set clock $::clock }
  expr {[arrival $pin $clock] - [dict get $::origins $clock]}
}

proc summary {times} {
  set count [llength $times]
  list $count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / double($count)}] [tcl::mathfunc::max {*}$times]
}

# ---------------------------------------------------------------- registers by unit
# A tile's registers form one group. The top's registers are grouped by the
# first part of their name, which is the unit that holds them.
set groups {}
set names {}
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
foreach unit $units {
  if {![dict exists $groups $unit]} { flat::fail "no register of $unit is on $clock" }
}

# The second clock's registers are reported as one group, against its own
# port, and the limits of clk do not apply to them.
set other_times {}
foreach pin [all_registers -rise_clock $other_clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend other_times [insertion $pin $other_clock]
}
if {![llength $other_times]} { flat::fail "$other_clock reaches no register" }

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
if {[llength $srams] != $sram_count} {
  flat::fail "[llength $srams] instances of $sram_cell, not $sram_count"
}
foreach sram $srams {
  set name [get_full_name $sram]
  if {![regexp {^(.*)\.u_macro$} $name -> wrapper]} { flat::fail "cannot tell the wrapper of $name" }
  foreach {pin port} {clk0 p0_rdata clk1 p1_rdata} {
    set clock_pin [get_pins -quiet $name/$pin]
    if {![llength $clock_pin]} { flat::fail "$name has no pin $pin" }
    set time [insertion $clock_pin]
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

# ---------------------------------------------------------------- limits
lassign [summary $all_times] count first mean last
set skew [expr {$last - $first}]
set misses {}
if {$last > $insertion_limit} {
  lappend misses [format "insertion %.3f ns is over %.1f ns" $last $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}

# ---------------------------------------------------------------- report
set lines {}
lappend lines "# clock $clock at $corner, insertion from the $clock pin in ns"
lappend lines "# a tile's tree is counted from its own clock pin to its registers"
lappend lines "# top netlist [flat::setting FLAT_TOP_NETLIST]"
lappend lines "# top SPEF    [flat::setting FLAT_TOP_SPEF]"
lappend lines "# tile SPEF   [flat::setting FLAT_TILE_SPEF]"
lappend lines ""
lappend lines [format "%-36s %8s %9s %9s %9s" "tile clock port" pin "tree min" "tree mean" "tree max"]
dict for {tile time} $port_times {
  lassign [summary [dict get $groups "$tile registers"]] -> low middle high
  lappend lines [format "%-36s %8.3f %9.3f %9.3f %9.3f" $tile/$clock $time \
    [expr {$low - $time}] [expr {$middle - $time}] [expr {$high - $time}]]
}
lappend lines ""
lappend lines [format "%-36s %6s %8s %8s %8s" "register group" count min mean max]
foreach group [lsort [dict keys $groups]] {
  lappend lines [format "%-36s %6d %8.3f %8.3f %8.3f" $group {*}[summary [dict get $groups $group]]]
}
lappend lines [format "%-36s %6d %8.3f %8.3f %8.3f" "$other_clock registers (from $other_clock)" \
  {*}[summary $other_times]]
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s" "SRAM clock pin" pin capture "pin-cap"]
foreach row $sram_rows {
  lassign $row name time capture
  lappend lines [format "%-36s %8.3f %8.3f %8.3f" $name $time $capture [expr {$time - $capture}]]
}
lappend lines ""
lappend lines [format "%-36s %d" "sinks on $clock" $count]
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
