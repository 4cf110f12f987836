{
  "top": "curlew_cfe",
  "files": [
    "rtl/cfe_accumulator.v",
    "rtl/cfe_clock_gate.v",
    "rtl/cfe_cordic.v",
    "rtl/cfe_crossing.v",
    "rtl/cfe_divider.v",
    "rtl/cfe_estimator.v",
    "rtl/cfe_input.v",
    "rtl/cfe_lag_products.v",
    "rtl/cfe_lane.v",
    "rtl/cfe_line_buffer.v",
    "rtl/cfe_normalize.v",
    "rtl/cfe_output_queue.v",
    "rtl/cfe_registers.v",
    "rtl/cfe_reset_sync.v",
    "rtl/cfe_sequencer.v",
    "rtl/cfe_sram_256x128.v",
    "rtl/cfe_sram_256x32.v",
    "rtl/cfe_sync.v",
    "rtl/curlew_cfe.v"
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
      "tb/curlew_cfe_tb.sv"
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
