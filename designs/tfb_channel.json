{
  "top": "tfb_channel",
  "files": [
    "rtl/tfb_channel*.sv",
    "rtl/tfb_sram_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5034,
      "target_ns": 8.5034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfb_chip_tb",
    "files": [
      "rtl/tfb_chip.sv",
      "rtl/tfb_[!c]*.sv",
      "rtl/tfb_c[!h]*.sv",
      "model/tfb_model.sv",
      "tb/tfb_checker.sv",
      "tb/tfb_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=host",
      "+test=resets",
      "+test=errors",
      "+test=identification",
      "+test=capture",
      "+test=warmup",
      "+test=alignment"
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tfb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfb_channel/config.mk",
    "sdc": [
      "constraints/tfb_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
