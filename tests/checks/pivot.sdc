# ============================================================================
# pivot.sdc
# Clock of the pivot unit synthesized on its own
# ============================================================================

create_clock -name clk -period 12.0 [get_ports clk]
