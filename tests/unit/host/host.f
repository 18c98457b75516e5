+define+FUNCTIONAL
+define+UNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/ipm_clock_gate.sv
rtl/ipm_sync.sv
rtl/ipm_reset_sync.sv
rtl/ipm_reset_cross.sv
rtl/ipm_reset_stage.sv
rtl/ipm_handshake_src.sv
rtl/ipm_handshake_dst.sv
rtl/ipm_apb_regs.sv
rtl/ipm_host_ctrl.sv
rtl/ipm_host_stream.sv
rtl/ipm_host.sv
tests/unit/host/host_solver_model.sv
tests/unit/host/tb_host.sv
