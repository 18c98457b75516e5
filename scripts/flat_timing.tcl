# ============================================================================
# flat_timing.tcl
# Flat timing of ipm_top with its four tiles
# ============================================================================

namespace eval flat {}

# ---------------------------------------------------------------- inputs
proc flat::fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

proc flat::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat::fail "$name is not set" }
  return $::env($name)
}

proc flat::input {name} {
  set paths [flat::setting $name]
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} { flat::fail "$name: $path is missing or empty" }
  }
  return $paths
}

# ---------------------------------------------------------------- design
# Both levels' final netlists are linked, so the tiles' registers and clock
# trees are timed where they stand. Each tile instance takes the tile's own
# parasitics under its path. A net left without parasitics stops the run.
proc flat::load {} {
  set_thread_count [flat::setting THREADS]
  foreach lib [flat::input FLAT_LIBERTY] { read_liberty $lib }
  read_verilog [flat::input FLAT_TILE_NETLIST]
  read_verilog [flat::input FLAT_TOP_NETLIST]
  link_design [flat::setting FLAT_TOP]

  set tile_cell [flat::setting FLAT_TILE]
  set tiles [get_cells -filter "ref_name == $tile_cell" *]
  if {[llength $tiles] != [flat::setting FLAT_TILE_COUNT]} {
    flat::fail "[llength $tiles] instances of $tile_cell, not [flat::setting FLAT_TILE_COUNT]"
  }
  set top_spef  [flat::input FLAT_TOP_SPEF]
  set tile_spef [flat::input FLAT_TILE_SPEF]
  if {[catch {read_spef $top_spef} message]} { flat::fail "$top_spef: $message" }
  foreach tile $tiles {
    if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
      flat::fail "$tile_spef: $message"
    }
  }

  # A driver whose net has no load, such as an unused carry output, an
  # antenna repeater's open output or an input port that nothing reads, has
  # no wire to annotate.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> count listed partial]} {
    flat::fail "the parasitic annotation report lacks its counts"
  }
  set names [regexp -all -inline {\S+} $listed]
  if {[llength $names] != $count} {
    flat::fail "the annotation report lists [llength $names] unannotated drivers and counts $count"
  }
  set loaded {}
  foreach name $names {
    set pin  [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set loads 1
    if {[llength $pin] == 1} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    } elseif {[llength $port] == 1} {
      set net [get_nets -quiet -of_objects $port]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    }
    if {$loads > 0} { lappend loaded $name }
  }
  if {[llength $loaded] || $partial > 0} {
    flat::fail "[llength $loaded] loaded drivers and $partial partly have no parasitics: [lrange $loaded 0 9]"
  }
  return [lmap tile $tiles { get_full_name $tile }]
}

# The mode's constraints are read with the tree in place, so clocks are
# propagated and port delays count from the registers' mean arrival.
proc flat::constraints {} {
  set ::clock_tree_built 1
  if {[catch {read_sdc [flat::input FLAT_SDC]} message]} {
    flat::fail "[flat::setting FLAT_SDC]: $message"
  }
  set_propagated_clock [all_clocks]
}

if {[info exists flat_library_only]} return

# ---------------------------------------------------------------- timing
set tiles  [flat::load]
flat::constraints
set corner [flat::setting FLAT_CORNER]
set mode   [flat::setting FLAT_MODE]
set checks [flat::setting FLAT_CHECKS]
set report [flat::setting FLAT_REPORT]

set lines  {}
set failed 0
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {abs($worst) > 1e6} {
    flat::fail "no $check path is timed in $mode at $corner"
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  if {$worst < 0} { set failed 1 }
  lappend lines [format "%-4s %-6s %-6s %-14s worst %8.3f ns  total %9.3f ns" \
    $verdict $check $mode $corner $worst $total]
  report_checks -path_delay $side -format full_clock_expanded -digits 3 \
    -fields {slew capacitance fanout} > [file rootname $report]_$check.paths
}

# ---------------------------------------------------------------- each tile
# Each tile's figure is the worst path that ends on one of its registers or
# crosses its pins, so a budget that holds in one placement and not in
# another shows here.
set data_pins {}
foreach pin [all_registers -data_pins] {
  lappend data_pins [get_full_name $pin] $pin
}
foreach tile $tiles {
  set inside {}
  foreach {name pin} $data_pins {
    if {[string match "$tile/*" $name]} { lappend inside $pin }
  }
  if {[llength $inside] == 0} { flat::fail "no register of $tile is timed" }
  set boundary [get_pins $tile/*]
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set figures {}
    foreach {where option objects} [list registers -to $inside pins -through $boundary] {
      set path [find_timing_paths -path_delay $side $option $objects]
      if {[llength $path] == 0} { flat::fail "no $check path $option the $where of $tile" }
      set slack [get_property [lindex $path 0] slack]
      if {$slack < 0} { set failed 1 }
      lappend figures $slack
    }
    lassign $figures at_registers at_pins
    set verdict [expr {min($at_registers, $at_pins) < 0 ? "FAIL" : "pass"}]
    lappend lines [format "%-4s %-6s %-6s %-14s %-8s registers %8.3f ns  pins %8.3f ns" \
      $verdict $check $mode $corner $tile $at_registers $at_pins]
  }
}

set handle [open $report w]
puts $handle "# flat timing of [flat::setting FLAT_TOP] with tiles [join $tiles {, }]"
puts $handle "# top netlist  [flat::setting FLAT_TOP_NETLIST]"
puts $handle "# top SPEF     [flat::setting FLAT_TOP_SPEF]"
puts $handle "# tile netlist [flat::setting FLAT_TILE_NETLIST]"
puts $handle "# tile SPEF    [flat::setting FLAT_TILE_SPEF]"
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failed} { exit 1 }
