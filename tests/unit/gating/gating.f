+define+FUNCTIONAL
+define+UNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
build/unit_gating/reference/sram_model.v
rtl/ipm_pkg.sv
rtl/ipm_clock_gate.sv
rtl/ipm_sync.sv
rtl/ipm_reset_sync.sv
rtl/ipm_reset_cross.sv
rtl/ipm_reset_stage.sv
rtl/ipm_fp_lzc.sv
rtl/ipm_fp_round.sv
rtl/ipm_add4.sv
rtl/ipm_rbn.sv
rtl/ipm_sram.sv
rtl/ipm_seq_rom.sv
rtl/ipm_step.sv
rtl/ipm_handshake_src.sv
rtl/ipm_handshake_dst.sv
rtl/ipm_apb_regs.sv
rtl/ipm_host_ctrl.sv
rtl/ipm_host_stream.sv
rtl/ipm_host.sv
build/unit_gating/reference/ref_ipm_add4.sv
build/unit_gating/reference/ref_ipm_rbn.sv
build/unit_gating/reference/ref_ipm_sram.sv
build/unit_gating/reference/ref_ipm_step.sv
build/unit_gating/reference/ref_ipm_handshake_src.sv
build/unit_gating/reference/ref_ipm_handshake_dst.sv
build/unit_gating/reference/ref_ipm_apb_regs.sv
build/unit_gating/reference/ref_ipm_host_ctrl.sv
build/unit_gating/reference/ref_ipm_host_stream.sv
build/unit_gating/reference/ref_ipm_host.sv
tests/unit/host/host_solver_model.sv
tests/unit/gating/tb_gating.sv
