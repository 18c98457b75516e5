# ============================================================================
# clock.tcl
# Planned clk trunk and split, register trees, case input trees
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slow  [flow::corner slow]

# ---------------------------------------------------------------- helpers
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on (x, y) in microns. The stage legalizes it later.
proc clock_buffer {name master_name x y input output} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 410 "clock cell $master_name is not in the library" }
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { utl::error FLW 411 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay cells go in ahead of a buffer, largest first, until the arrival at
# its output has grown by the gap. A cell that overshoots by more than the
# tolerance is taken out again and the next one is tried.
proc pad_ahead {buffer gap tag} {
  set output "[$buffer getName]/X"
  set pads {}
  set remaining $gap
  foreach cell $::clock_pad_cells {
    while {$remaining > $::clock_pad_tolerance} {
      set before [flow::arrival [get_pins $output] $::clock_pin $::slow]
      set input  [[$buffer findITerm A] getNet]
      set index  [llength $pads]
      set net    [clock_net clk_${tag}_pad_$index]
      lassign [pin_xy [$buffer findITerm A]] x y
      set pad [clock_buffer clk_${tag}_pad_buffer_$index $cell [expr {$x + 8.0 * ($index + 1)}] $y $input $net]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set added [expr {[flow::arrival [get_pins $output] $::clock_pin $::slow] - $before}]
      if {$added > $remaining + $::clock_pad_tolerance} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      lappend pads [list [$pad getName] $cell $added]
      set remaining [expr {$remaining - $added}]
    }
  }
  return $pads
}

proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

# The clock gate above a leaf net of the register trees, or none
proc gate_behind {leaf_net} {
  set net $leaf_net
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Register names hold brackets, which get_pins would read as a pattern, so
# register clock pins are looked up by their full name instead.
proc sink_arrivals {iterms {corner ""}} {
  if {$corner eq ""} { set corner $::slow }
  if {![info exists ::register_pins]} {
    foreach pin [all_registers -edge_triggered -clock_pins] {
      dict set ::register_pins [get_full_name $pin] $pin
    }
  }
  set times {}
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $::register_pins $name]} {
      set pin [dict get $::register_pins $name]
    } else {
      set pin [get_pins $name]
    }
    lappend times [flow::arrival $pin $::clock_pin $corner]
  }
  return $times
}

# ---------------------------------------------------------------- clk sinks
set clock_bterm [$block findBTerm $clock_pin]
set port_net    [$clock_bterm getNet]
set tile_pins   {}
set sram_pins   {}
set flop_pins   {}
set gate_pins   {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master getName] eq $tile_master} {
    lappend tile_pins $iterm
  } elseif {[$master getName] eq $sram_master} {
    lappend sram_pins $iterm
  } elseif {[string match $clock_gate_pattern [$master getName]] && $pin eq "CLK"} {
    lappend gate_pins $iterm
  } elseif {[$master isSequential] && $pin eq "CLK"} {
    lappend flop_pins $iterm
  } else {
    utl::error FLW 412 "clk reaches [[$iterm getInst] getName]/$pin, which is no register clock pin"
  }
}
if {[llength $tile_pins] != 4 || [llength $sram_pins] != 12 || [llength $flop_pins] == 0} {
  utl::error FLW 413 "clk reaches [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins and [llength $flop_pins] registers"
}
foreach iterm [concat $tile_pins $sram_pins] { $iterm disconnect }

# Registers behind a clock gate, found through the gate's output net
set gated_pins {}
set gate_sinks {}
foreach iterm $gate_pins {
  set net [[[$iterm getInst] findITerm GCLK] getNet]
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    if {![[[$sink getInst] getMaster] isSequential] || [[$sink getMTerm] getName] ne "CLK"} {
      utl::error FLW 424 "[$net getName] reaches [[$sink getInst] getName]/[[$sink getMTerm] getName], which is no register clock pin"
    }
    lappend gated_pins $sink
    dict lappend gate_sinks [[$iterm getInst] getName] $sink
  }
}
utl::info FLW 425 "[llength $gate_pins] clock gates with [llength $gated_pins] registers, [llength $flop_pins] registers on clk"

# ---------------------------------------------------------------- register trees
# With the tiles and SRAMs off the port, the tree builder sees only the top's
# registers and clock gates on clk, follows the gates and balances the gated
# trees against the free ones. Given a list of nets instead, it would build
# no tree behind a gate that the list leaves out, and balance none. The
# tree's root is moved onto its branch off the trunk below.
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffer_list \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_span \
  -balance_levels \
  {*}[flow::options clock_tree_synthesis]

set tree_roots {}
foreach iterm [$port_net getITerms] { lappend tree_roots $iterm }
foreach iterm $tree_roots { $iterm disconnect }
utl::info FLW 427 "[llength $tree_roots] register tree roots moved off the clk port net"

# ---------------------------------------------------------------- trunk
# Repeaters run at an even spacing from just under the clk pin down the
# centre channel to the split point over the middle of the tile row.
set tile_xy [lsort -real -index 0 [lmap iterm $tile_pins { concat [pin_xy $iterm] $iterm }]]
set tile_top 0.0
foreach iterm $tile_pins {
  set tile_top [expr {max($tile_top, double([[[$iterm getInst] getBBox] yMax]) / $dbu)}]
}
set split_x [mean [lmap entry $tile_xy { lindex $entry 0 }]]
set split_y [expr {$tile_top + $clock_split_height}]

set port_box  [$clock_bterm getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {double([$port_box yMin]) / $dbu}]
set first_y   [expr {$port_y - 20.0}]
set segments  [expr {max(1, int(ceil(($first_y - $split_y) / $clock_trunk_spacing)))}]
set step      [expr {($first_y - $split_y) / $segments}]

set trunk {}
set input $port_net
for {set index 0} {$index < $segments} {incr index} {
  set y      [expr {$first_y - $index * $step}]
  set output [clock_net clk_trunk_$index]
  lappend trunk [list [clock_buffer clk_trunk_buffer_$index $clock_trunk_buffer $port_x $y $input $output] $y]
  set input $output
}
set split_input $input
set split_net   [clock_net clk_split]
set split       [clock_buffer clk_split_buffer $clock_split_buffer $split_x $split_y $split_input $split_net]

# ---------------------------------------------------------------- four-way split
# The split buffer drives one arm buffer for each pair of tiles, and each
# arm runs to the middle of its pair with repeaters at most one span apart.
# There a branch buffer for each tile drives the wire to the buffer over its
# clock pin. Every tile sees the same cells and the same wire length, and no
# buffer drives more than one long wire.
proc clock_wire {name cell from_x to_x y input span} {
  set length [expr {abs($to_x - $from_x)}]
  set pieces [expr {max(1, int(ceil($length / $span)))}]
  for {set index 1} {$index < $pieces} {incr index} {
    set x      [expr {$from_x + ($to_x - $from_x) * $index / double($pieces)}]
    set output [clock_net ${name}_$index]
    clock_buffer ${name}_repeater_$index $cell $x $y $input $output
    set input $output
  }
  return $input
}

foreach side {0 1} {
  set pair    [lrange $tile_xy [expr {2 * $side}] [expr {2 * $side + 1}]]
  set pair_x  [mean [lmap entry $pair { lindex $entry 0 }]]
  set arm_x   [expr {$split_x + ($side ? 4.0 : -4.0)}]
  set arm_net [clock_net clk_arm_$side]
  clock_buffer clk_arm_buffer_$side $clock_split_buffer $arm_x $split_y $split_net $arm_net
  set arm_end [clock_wire clk_arm_$side $clock_split_buffer $arm_x $pair_x $split_y $arm_net $clock_wire_span]
  foreach entry $pair {
    lassign $entry pin_x pin_y iterm
    set tile       [[$iterm getInst] getName]
    set branch_x   [expr {$pair_x + ($pin_x < $pair_x ? -4.0 : 4.0)}]
    set branch_net [clock_net clk_${tile}_branch]
    clock_buffer clk_${tile}_branch_buffer $clock_split_buffer $branch_x $split_y $arm_end $branch_net
    set tile_net [clock_net clk_$tile]
    clock_buffer clk_${tile}_buffer $clock_tile_buffer $pin_x $split_y $branch_net $tile_net
    $iterm connect $tile_net
  }
}
utl::info FLW 414 [format "clk trunk of %d buffers from (%.1f, %.1f) to the split at (%.1f, %.1f)" \
  $segments $port_x $port_y $split_x $split_y]

# ---------------------------------------------------------------- register branch
# The tree's root moves onto a branch taken off the trunk buffer nearest to
# the registers' mean height, which keeps the tree's own wire short.
set flop_y [mean [lmap iterm [concat $flop_pins $gated_pins] { lindex [pin_xy $iterm] 1 }]]
set nearest [lindex [lsort -real -index 0 [lmap entry $trunk {
  list [expr {abs([lindex $entry 1] - $flop_y)}] {*}$entry
}]] 0]
lassign $nearest distance tap_buffer tap_y
set tap_net     [[$tap_buffer findITerm X] getNet]
set branch_net  [clock_net clk_registers]
set branch      [clock_buffer clk_branch_buffer $clock_root_buffer [expr {$port_x + 12.0}] $tap_y $tap_net $branch_net]
foreach iterm $tree_roots { $iterm connect $branch_net }

# ---------------------------------------------------------------- gated trees
# The tree builder balances a gate's clock pin like a register's, so the
# registers behind a gate that needs buffers of its own come late: the SRAM
# read captures, 32 flops along a macro's edge, 0.3 to 1.2 ns after the free
# registers in trial runs. Such a gate's clock pin moves up the tree, one
# level at a time, while its registers stay later than the free ones' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_mean [mean [sink_arrivals $flop_pins]]
set hoisted {}
foreach iterm $gate_pins {
  set sinks [dict get $gate_sinks [[$iterm getInst] getName]]
  set late  [expr {[mean [sink_arrivals $sinks]] - $free_mean}]
  set moves 0
  while {$late > $clock_gate_tolerance} {
    set net    [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set upper [[$driver findITerm A] getNet]
    if {$upper eq $branch_net} break
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    set moved [expr {[mean [sink_arrivals $sinks]] - $free_mean}]
    if {$moved < -$clock_gate_tolerance} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    set late $moved
    incr moves
  }
  if {$moves} { lappend hoisted [list [[$iterm getInst] getName] $moves $late] }
}
utl::info FLW 428 "[llength $hoisted] of [llength $gate_pins] clock gates moved up the tree"

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM clock pin gets a buffer of its own beside the macro, driven from
# the same net as the leaf buffer of its read-data capture registers, so the
# macro and its capture registers are clocked at nearly the same time. Where
# the captures lie behind a clock gate, the buffer is fed from the net at the
# gate's clock pin instead, never from behind the gate, through a strong
# buffer beside the gate that drives the wire to the macro, up to 1.4 mm.
set sram_groups {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {![regexp {^(.*u_ram_[a-z]+[0-9])} [$inst getName] -> wrapper]} {
    utl::error FLW 415 "cannot tell the wrapper of [$inst getName]"
  }
  set port [dict get {clk0 p0_rdata clk1 p1_rdata} $pin]
  set leaves {}
  set captures {}
  foreach flop [concat $flop_pins $gated_pins] {
    if {![string match "$wrapper.$port*" [[$flop getInst] getName]]} continue
    lappend captures $flop
    dict incr leaves [[$flop getNet] getName]
  }
  if {![llength $captures]} { utl::error FLW 416 "no $port capture register found beside [$inst getName]" }
  set leaf_net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  lassign [pin_xy $iterm] x y
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin] / double($dbu)}] -12 0] \
    [list [expr {[$box xMax] / double($dbu) - $x}] 12 0] \
    [list [expr {$y - [$box yMin] / double($dbu)}] 0 -12] \
    [list [expr {[$box yMax] / double($dbu) - $y}] 0 12]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap dx dy
  set name [string map {. _} $wrapper]_$pin
  set gate [gate_behind $leaf_net]
  if {$gate ne ""} {
    set parent_net [clock_net clk_${name}_wire]
    lassign [pin_xy [$gate findITerm CLK]] gate_x gate_y
    clock_buffer clk_${name}_drive $clock_sram_gated_buffer [expr {$gate_x + 8.0}] $gate_y \
      [[$gate findITerm CLK] getNet] $parent_net
  } else {
    set parent_net [[[net_driver $leaf_net] findITerm A] getNet]
  }
  set net [clock_net clk_$name]
  clock_buffer clk_${name}_buffer $clock_sram_buffer [expr {$x + $dx}] [expr {$y + $dy}] $parent_net $net
  $iterm connect $net
  lappend sram_groups [list $iterm $captures]
}
utl::info FLW 417 "[llength $sram_groups] SRAM clock pins on buffers driven beside their capture registers' leaves"

# A capture group behind a gate is clocked later than the net that feeds
# the gate, by the gate and its own tree, so the SRAM's buffer is padded
# until the macro is clocked with its capture registers.
estimate_parasitics -placement
set sram_pads {}
foreach group $sram_groups {
  lassign $group iterm captures
  set buffer [net_driver [$iterm getNet]]
  set gap [expr {[mean [sink_arrivals $captures]] - [lindex [sink_arrivals [list $iterm]] 0]}]
  if {$gap > $clock_pad_tolerance} {
    set tag [string map {. _ / _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set sram_pads [concat $sram_pads [pad_ahead $buffer $gap $tag]]
  }
}

# ---------------------------------------------------------------- tile clock pins
# The tile pins are planned at the tile's clock budget less the allowance
# for sign-off's extraction. A trunk that comes in early is padded ahead of
# the split.
set handle [open $tile_clock_summary]
set summary [read $handle]
close $handle
if {![regexp -line "^insertion $slow\\s+min (\\S+)\\s+mean (\\S+)\\s+max (\\S+)" $summary -> tile_first tile_mean tile_last]} {
  utl::error FLW 418 "$tile_clock_summary has no insertion line for $slow"
}

set_propagated_clock [all_clocks]
foreach iterm $tile_pins {
  set_load $clock_tile_pin_load [get_nets [[$iterm getNet] getName]]
}
estimate_parasitics -placement
set tile_target  [expr {$clock_tile_latency - $clock_tile_allowance}]
set tile_arrival [mean [sink_arrivals $tile_pins]]
utl::info FLW 421 [format "tile pins %.3f ns before padding, %.3f ns planned" $tile_arrival $tile_target]
set split_pads {}
if {$tile_target - $tile_arrival > $clock_pad_tolerance} {
  set split_pads [pad_ahead $split [expr {$tile_target - $tile_arrival}] split]
}
set tile_arrival [mean [sink_arrivals $tile_pins]]
if {abs($tile_arrival - $tile_target) > 2 * $clock_pad_tolerance} {
  utl::warn FLW 422 [format "tile pins at %.3f ns, %.3f ns off the plan" $tile_arrival [expr {$tile_arrival - $tile_target}]]
}

# ---------------------------------------------------------------- branch padding
# The branch is padded at its root until the top's registers are clocked,
# on average, when the tiles' registers are: the mean arrival at the tile
# pins plus the tile's own mean insertion.
set flop_arrival [mean [sink_arrivals [concat $flop_pins $gated_pins]]]
set target       [expr {$tile_arrival + $tile_mean}]
set gap          [expr {$target - $flop_arrival}]
utl::info FLW 419 [format "before padding: tile pins %.3f ns, tile registers %.3f ns, top registers %.3f ns" \
  $tile_arrival $target $flop_arrival]
# A branch that comes late moves up the trunk, one buffer at a time, while
# the top's registers stay later than the tiles' registers.
set trunk_inputs [lreverse [concat [list $port_net] [lmap entry [lrange $trunk 0 end-1] {
  [[lindex $entry 0] findITerm X] getNet
}]]]
set index [lsearch -exact $trunk_inputs $tap_net]
while {$gap < -$clock_pad_tolerance && $index >= 0 && $index + 1 < [llength $trunk_inputs]} {
  incr index
  set earlier [lindex $trunk_inputs $index]
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $earlier
  estimate_parasitics -placement
  set flop_arrival [mean [sink_arrivals [concat $flop_pins $gated_pins]]]
  set gap [expr {$target - $flop_arrival}]
  utl::info FLW 429 [format "branch moved up the trunk to %s, top registers %.3f ns" [$earlier getName] $flop_arrival]
}
set branch_pads {}
if {$gap > $clock_pad_tolerance} {
  set branch_pads [pad_ahead $branch $gap branch]
} elseif {$gap < -$clock_pad_tolerance} {
  utl::warn FLW 423 [format "top registers %.3f ns later than the tile registers" [expr {-$gap}]]
}

# ---------------------------------------------------------------- plan report
set fast       [flow::corner fast]
set tile_times [sink_arrivals $tile_pins]
set tile_fast  [sink_arrivals $tile_pins $fast]
set flop_times [sink_arrivals [concat $flop_pins $gated_pins]]
set report [open $report_dir/clock_plan.rpt w]
puts $report [format "%-34s %s, %s" corner $slow $fast]
puts $report [format "%-34s %.3f ns (min %.3f, max %.3f)" "tile insertion from its summary" $tile_mean $tile_first $tile_last]
puts $report [format "%-34s %.3f ns, %.3f pF on each tile net" "tile pins, planned" $tile_target $clock_tile_pin_load]
foreach iterm $tile_pins time $tile_times time_fast $tile_fast {
  puts $report [format "%-34s %.3f ns, %.3f ns" "[[$iterm getInst] getName]/clk" $time $time_fast]
}
puts $report [format "%-34s %.3f ns" "tile registers, planned mean" [expr {[mean $tile_times] + $tile_mean}]]
puts $report [format "%-34s %.3f ns (min %.3f, max %.3f, %d)" "top registers" \
  [mean $flop_times] [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] [llength $flop_times]]
foreach group $sram_groups {
  lassign $group iterm captures
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%-34s %.3f ns, capture registers %.3f ns" $name \
    [lindex [sink_arrivals [list $iterm]] 0] [mean [sink_arrivals $captures]]]
}
foreach entry $hoisted {
  puts $report [format "%-34s moved up %d levels, %.3f ns after the free registers" {*}$entry]
}
foreach pad [concat $sram_pads $split_pads $branch_pads] {
  puts $report [format "%-34s %s %.3f ns" {*}$pad]
}
close $report
utl::info FLW 420 [format "after padding: %d pad cells at the split and %d at the branch, top registers %.3f ns" \
  [llength $split_pads] [llength $branch_pads] [mean $flop_times]]

# ---------------------------------------------------------------- case input trees
# Case analysis holds the scan enable and test mode constant in the
# functional mode, and test mode in shift too, so repair leaves their trees
# alone there, while sign-off holds them to the slew limit. They are repaired here with the case lifted and a margin for the
# kit's maximum RC. The stage reads the constraints again next, which
# restores the case for the timing repair.
foreach port $case_inputs {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -slew_margin $case_slew_margin -cap_margin $case_cap_margin
report_check_types -max_slew -max_capacitance -violators > $report_dir/clock_tree_case_limits.rpt
