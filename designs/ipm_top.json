{
  "top": "ipm_top",
  "files": [
    "rtl/ipm_pkg.sv",
    "rtl/ipm_sync.sv",
    "rtl/ipm_reset_sync.sv",
    "rtl/ipm_reset_cross.sv",
    "rtl/ipm_reset_stage.sv",
    "rtl/ipm_clock_gate.sv",
    "rtl/ipm_fp_lzc.sv",
    "rtl/ipm_fp_round.sv",
    "rtl/ipm_fma.sv",
    "rtl/ipm_regfile.sv",
    "rtl/ipm_lane.sv",
    "rtl/ipm_tile.sv",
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
    "rtl/ipm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipm_tb",
    "files": [
      "tb/ipm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=stale +seed=3",
      "+test=errors +seed=4",
      "+test=apb +seed=5",
      "+test=irq +seed=6",
      "+test=irq +seed=7 +pclk_offset_ns=9.1",
      "+test=reset_clk +seed=8",
      "+test=reset_clk +seed=9 +pclk_offset_ns=9.1",
      "+test=reset_apb +seed=10",
      "+test=reset_apb +seed=11 +pclk_offset_ns=9.1",
      "+test=backpressure +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/iss.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "ipm_tile"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ipm_top/setup.tcl",
    "sdc": [
      "constraints/ipm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iter_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
