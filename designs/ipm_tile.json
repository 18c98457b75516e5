{
  "top": "ipm_tile",
  "files": [
    "rtl/ipm_pkg.sv",
    "rtl/ipm_clock_gate.sv",
    "rtl/ipm_regfile.sv",
    "rtl/ipm_fp_lzc.sv",
    "rtl/ipm_fp_round.sv",
    "rtl/ipm_fma.sv",
    "rtl/ipm_lane.sv",
    "rtl/ipm_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ipm_tb",
    "files": [
      "rtl/ipm_sync.sv",
      "rtl/ipm_reset_sync.sv",
      "rtl/ipm_reset_stage.sv",
      "rtl/ipm_add4.sv",
      "rtl/ipm_rbn.sv",
      "rtl/ipm_recip.sv",
      "rtl/ipm_sqrt.sv",
      "rtl/ipm_pivot.sv",
      "rtl/ipm_seq_rom.sv",
      "rtl/ipm_seq_delay.sv",
      "rtl/ipm_seq.sv",
      "rtl/ipm_step.sv",
      "rtl/ipm_handshake_src.sv",
      "rtl/ipm_handshake_dst.sv",
      "rtl/ipm_apb_regs.sv",
      "rtl/ipm_host_ctrl.sv",
      "rtl/ipm_host_stream.sv",
      "rtl/ipm_host.sv",
      "rtl/ipm_sram.sv",
      "rtl/ipm_top.sv",
      "tb/ipm_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=sizes +seed=2"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/ipm_tile/setup.tcl", "sdc": ["constraints/ipm_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
