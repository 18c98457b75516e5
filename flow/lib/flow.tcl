# ============================================================================
# flow.tcl
# Session set-up, constraints, stage load and save
# ============================================================================

namespace eval flow {
  variable unmatched {}
  variable corners   {}
}

# ---------------------------------------------------------------- session
set level           $::env(LEVEL)
set flow_dir        [file normalize $::env(FLOW_DIR)]
set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
set build_dir       [file normalize $::env(BUILD_DIR)]
set report_dir      $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/setup.tcl

# ---------------------------------------------------------------- tool options
# Options that only the installed layout tool takes are kept with its other
# settings and added where a step asks for them. Without that file every
# step runs with OpenROAD's own options alone.
set tool_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

proc flow::options {command} {
  if {[dict exists $::tool_options $command]} {
    return [subst [dict get $::tool_options $command]]
  }
  return {}
}

# ---------------------------------------------------------------- views
# Corners are named after the cell library's process corner, slow first, so
# that the slow corner is the default one of every report.
proc flow::read_libraries {{roles {slow fast typical}}} {
  variable corners
  set corners {}
  foreach role $roles {
    set lib [set ::${role}_lib]
    dict set corners $role [regsub {^.*__(.*)\.lib$} [file tail $lib] {\1}]
  }
  define_corners {*}[dict values $corners]
  foreach role $roles {
    set corner [dict get $corners $role]
    read_liberty -corner $corner [set ::${role}_lib]
    if {[info exists ::macro_libs] && [dict exists $::macro_libs $role]} {
      foreach lib [dict get $::macro_libs $role] { read_liberty -corner $corner $lib }
    }
  }
}

proc flow::corner {role} {
  dict get $::flow::corners $role
}

proc flow::read_layout_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  if {[info exists ::macro_lefs]} {
    foreach lef $::macro_lefs { read_lef $lef }
  }
}

# ---------------------------------------------------------------- constraints
# An SDC name that matches nothing is only a warning in the timer, and the
# constraint is then silently lost. The getters are wrapped while the file
# is read so that such a name stops the stage.
proc flow::read_constraints {{mode func} {file ""}} {
  variable unmatched
  if {$file eq ""} { set file $::constraints_dir/$mode.sdc }
  set unmatched {}
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::flow::loose_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::flow::loose_GETTER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::flow::unmatched "GETTER $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::flow::loose_$getter ::$getter
  }
  if {$failed} {
    error "$file: $message"
  }
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] names match nothing: [join $unmatched {; }]"
  }
  source $::platform_dir/setRC.tcl
}

# ---------------------------------------------------------------- stages
proc flow::load_netlist {} {
  flow::read_layout_views
  flow::read_libraries
  read_verilog $::env(NETLIST)
  link_design $::design_name
  flow::read_constraints
}

proc flow::load_stage {name} {
  flow::read_libraries
  read_db $::build_dir/$name.odb
  flow::read_constraints
  flow::layer_settings
}

proc flow::layer_settings {} {
  set_routing_layers \
    -signal $::min_signal_layer-$::max_signal_layer \
    -clock  $::min_clock_layer-$::max_signal_layer
}

# The netlist leaves out taps and fill, which have no logic. The database is
# written last and under a temporary name, so that a stage that stops
# halfway never leaves a database that make takes for finished.
proc flow::save_stage {name} {
  set base $::build_dir/$name
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
    }
  }
  write_def $base.def
  write_verilog -remove_cells $physical $base.v
  write_db      $base.odb.partial
  file rename -force $base.odb.partial $base.odb
}

# The router writes its congestion report only where some gcell edge ends
# above its adjusted capacity, so a report with any entry is overflow.
proc flow::check_congestion {path} {
  if {![file exists $path]} return
  set handle [open $path]
  set entries [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$entries > 0} {
    error "global route ends with $entries congested gcell edges; see $path"
  }
}

# ---------------------------------------------------------------- figures
proc flow::utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$area / (double([$core dx]) * [$core dy])}
}

# Clock arrival at the register clock pins of a corner, counted from the
# arrival at the clock port and midway between the early and the late edge,
# as {min mean max count}.
proc flow::arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

proc flow::clock_insertion {clock corner} {
  set port [flow::arrival [get_ports $clock] $clock $corner]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend times [expr {[flow::arrival $pin $clock $corner] - $port}]
  }
  if {![llength $times]} { error "clock $clock reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]
}

proc flow::microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
