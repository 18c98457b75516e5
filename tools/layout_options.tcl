# ============================================================================
# layout_options.tcl
# Layout options that only laypnr takes
# ============================================================================

# Each entry adds options to one command of the layout scripts. The values
# are substituted when the command runs, so they may name the level's
# settings.
set tool_options {
  clock_tree_synthesis {-max_skew $::clock_skew_limit -max_slew $::clock_slew_target}
}
