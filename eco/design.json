{
  "top": "curlew_cfe",
  "files": [
    "build/curlew_cfe_eco/src/rtl/cfe_accumulator.v",
    "build/curlew_cfe_eco/src/rtl/cfe_clock_gate.v",
    "build/curlew_cfe_eco/src/rtl/cfe_cordic.v",
    "build/curlew_cfe_eco/src/rtl/cfe_crossing.v",
    "build/curlew_cfe_eco/src/rtl/cfe_divider.v",
    "build/curlew_cfe_eco/src/rtl/cfe_estimator.v",
    "build/curlew_cfe_eco/src/rtl/cfe_input.v",
    "build/curlew_cfe_eco/src/rtl/cfe_lag_products.v",
    "build/curlew_cfe_eco/src/rtl/cfe_lane.v",
    "build/curlew_cfe_eco/src/rtl/cfe_line_buffer.v",
    "build/curlew_cfe_eco/src/rtl/cfe_normalize.v",
    "build/curlew_cfe_eco/src/rtl/cfe_output_queue.v",
    "build/curlew_cfe_eco/src/rtl/cfe_registers.v",
    "build/curlew_cfe_eco/src/rtl/cfe_reset_sync.v",
    "build/curlew_cfe_eco/src/rtl/cfe_sequencer.v",
    "build/curlew_cfe_eco/src/rtl/cfe_sram_256x128.v",
    "build/curlew_cfe_eco/src/rtl/cfe_sram_256x32.v",
    "build/curlew_cfe_eco/src/rtl/cfe_sync.v",
    "build/curlew_cfe_eco/src/rtl/curlew_cfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "curlew_cfe_tb",
    "files": [
      "build/curlew_cfe_eco/src/tb/curlew_cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=config",
      "+test=framing",
      "+test=abort",
      "+test=ensemble",
      "+test=zero_weak",
      "+test=registers",
      "+test=reject"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/curlew_cfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/curlew_cfe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
