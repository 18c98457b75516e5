+define+FUNCTIONAL
+define+UNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/ipm_pkg.sv
rtl/ipm_clock_gate.sv
rtl/ipm_fp_round.sv
rtl/ipm_recip.sv
rtl/ipm_sqrt.sv
rtl/ipm_pivot.sv
tests/unit/fp/tb_ipm_pivot.sv
