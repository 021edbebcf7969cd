{
  "top": "acq_core",
  "files": [
    "rtl/acq_coef_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_sram_1024x64.sv",
    "rtl/acq_cic.sv",
    "rtl/acq_coef_rom.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_hist_mem.sv",
    "rtl/acq_ring_bank.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_comp.sv",
    "rtl/acq_pack.sv",
    "rtl/acq_out.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_ctrl.sv",
    "rtl/acq_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "acq_core_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb_stream_pkg.sv",
      "tb/acq_tb_apb.sv",
      "tb/acq_tb_modulator.sv",
      "tb/acq_tb_axis_sink.sv",
      "tb/acq_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain64",
      "+test=gap15",
      "+test=fast",
      "+test=drain192",
      "+test=overrun",
      "+test=stop",
      "+test=midset",
      "+test=resets",
      "+test=resets +sweep_step=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=edges",
      "+test=edgewrite"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
