# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
flow::load_stage 3_global_place

set block [ord::get_db_block]

# ---------------------------------------------------------------- clock roots
# A flop belongs to the clock port that its clock pin traces back to through
# buffers, inverters and clock gates, and to the edge that it samples.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# ---------------------------------------------------------------- scan flops
set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm CLK_N]}]
  set root [clock_root $clock_pin]
  if {$root eq ""} { error "the clock of [$inst getName] traces back to no port" }
  set edge [expr {[[$clock_pin getMTerm] getName] eq "CLK_N" ? "fall" : "rise"}]
  lassign [$inst getOrigin] x y
  set master [$inst getMaster]
  dict lappend groups "$root $edge" [list $inst \
    [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# ---------------------------------------------------------------- chains per clock
set chains_of {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  dict lappend chains_of "$clock rise" [list $scan_in $scan_out]
}
dict for {key members} $groups {
  if {![dict exists $chains_of $key]} {
    error "[llength $members] flops on clock $key have no scan chain"
  }
  set count [llength [dict get $chains_of $key]]
  if {[llength $members] > $count * $scan_max_length} {
    error "[llength $members] flops on clock $key do not fit $count chains of $scan_max_length"
  }
}

# ---------------------------------------------------------------- order by location
# The flops of a clock are cut into upright bands of equal count, one a
# chain, west to east. A chain runs down the west half of its band and back
# up the east half, in strips of a few rows, so that it starts and ends
# near the north edge where its ports are.
set strip_height [expr {$scan_strip_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc snake {members strip_height upward} {
  set strips {}
  foreach member $members {
    dict lappend strips [expr {[lindex $member 2] / $strip_height}] $member
  }
  set order [lsort -integer -decreasing [dict keys $strips]]
  if {$upward} { set order [lreverse $order] }
  set path {}
  set eastward 1
  foreach strip $order {
    set row [lsort -integer -index 1 [dict get $strips $strip]]
    if {!$eastward} { set row [lreverse $row] }
    lappend path {*}$row
    set eastward [expr {!$eastward}]
  }
  return $path
}

proc split_even {items parts} {
  set pieces {}
  set total [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last  [expr {($part + 1) * $total / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# The tie that held a scan output low, and the buffers behind it, go once
# nothing reads them.
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set live 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL"} continue
      if {[$pin isOutputSignal]} { set live 1 }
      if {[$pin isInputSignal]} { lappend inputs [$pin getNet] }
    }
    if {$live} continue
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_cone $input }
  }
  odb::dbNet_destroy $net
}

proc may_not_end {name} {
  foreach pattern $::scan_tail_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------- stitch
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-14s %-14s %-6s %7s" chain output clock flops]
dict for {key ports} $chains_of {
  if {![dict exists $groups $key]} { error "scan chains on $key have no flops" }
  set members [lsort -integer -index 1 [dict get $groups $key]]
  foreach band [split_even $members [llength $ports]] port_pair $ports {
    lassign $port_pair scan_in scan_out
    set halves [split_even $band 2]
    set path [concat [snake [lindex $halves 0] $strip_height 0] [snake [lindex $halves 1] $strip_height 1]]

    # A chain must not end on a synchronizer's first stage, which would then
    # drive a port beside its second stage.
    for {set tail [expr {[llength $path] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![may_not_end [[lindex $path $tail 0] getName]]} break
    }
    if {$tail < 0} { error "chain $scan_in has no flop that may end it" }
    set path [concat [lrange $path 0 $tail-1] [lrange $path $tail+1 end] [list [lindex $path $tail]]]

    set in_bterm [$block findBTerm $scan_in]
    if {$in_bterm eq "NULL"} { error "scan input port $scan_in is missing" }
    set previous [$in_bterm getNet]
    foreach member $path {
      set inst [lindex $member 0]
      reconnect [$inst findITerm SCD] $previous
      set previous [[$inst findITerm Q] getNet]
    }

    set out_bterm [$block findBTerm $scan_out]
    if {$out_bterm eq "NULL"} { error "scan output port $scan_out is missing" }
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    remove_dead_cone $tie_net
    puts $report [format "%-14s %-14s %-6s %7d" $scan_in $scan_out [lindex $key 0] [llength $path]]
  }
}
close $report

flow::save_stage 4_scan_stitch
