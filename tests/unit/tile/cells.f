+define+FUNCTIONAL
+define+UNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/ipm_clock_gate.sv
rtl/ipm_sync.sv
rtl/ipm_reset_sync.sv
tests/unit/tile/tb_cells.sv
