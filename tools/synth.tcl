# ============================================================================
# synth.tcl
# Synthesis of one level to sky130_fd_sc_hd cells
# ============================================================================

set top      $::env(TOP)
set out_dir  $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- design rules
# Registers keep their names, polarity and count so that the rtl check of
# sign-off and the equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
set read_options [list -top $top]
foreach dir $::env(RTL_INCLUDES) { lappend read_options -include $dir }
foreach box $::env(BLACKBOXES) { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$::env(RTL_FILES)
link_design

# ---------------------------------------------------------------- constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ---------------------------------------------------------------- build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------- results
report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 5   > $out_dir/timing.rpt
write_register_record -flat     $out_dir/registers.txt
write_netlist -flat             $out_dir/synth.v
