{
  "top": "tfb_chip",
  "files": [
    "build/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5034,
      "target_ns": 8.5034
    },
    {
      "port": "adc_clk0",
      "period_ns": 34.0136,
      "target_ns": 34.0136
    },
    {
      "port": "adc_clk1",
      "period_ns": 34.0136,
      "target_ns": 34.0136
    },
    {
      "port": "adc_clk2",
      "period_ns": 34.0136,
      "target_ns": 34.0136
    },
    {
      "port": "adc_clk3",
      "period_ns": 34.0136,
      "target_ns": 34.0136
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfb_chip_tb",
    "files": [
      "build/src/model/tfb_model.sv",
      "build/src/tb/tfb_checker.sv",
      "build/src/tb/tfb_chip_tb.sv"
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
      "+test=alignment",
      "+test=counts",
      "+test=saturation",
      "+test=receive_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/model/tfb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tfb_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfb_chip/config.mk",
    "sdc": [
      "constraints/tfb_chip.sdc"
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
