{
  "top": "copp_top",
  "files": [
    "rtl/copp_agg.sv",
    "rtl/copp_agg_adder.sv",
    "rtl/copp_agg_arbiter.sv",
    "rtl/copp_agg_bucket.sv",
    "rtl/copp_agg_class_map.sv",
    "rtl/copp_agg_config.sv",
    "rtl/copp_agg_drop_counter.sv",
    "rtl/copp_agg_multiply.sv",
    "rtl/copp_agg_queue.sv",
    "rtl/copp_clock_gate.sv",
    "rtl/copp_rf_128x64.sv",
    "rtl/copp_rf_64x64.sv",
    "rtl/copp_slice.sv",
    "rtl/copp_slice_capture.sv",
    "rtl/copp_slice_config.sv",
    "rtl/copp_slice_lookup.sv",
    "rtl/copp_slice_meter.sv",
    "rtl/copp_slice_parser.sv",
    "rtl/copp_slice_request.sv",
    "rtl/copp_slice_rules.sv",
    "rtl/copp_sram_256x64.sv",
    "rtl/copp_sync.sv",
    "rtl/copp_top.sv",
    "rtl/copp_top_agg_station.sv",
    "rtl/copp_top_desc_fifo.sv",
    "rtl/copp_top_reg_core.sv",
    "rtl/copp_top_reg_mgmt.sv",
    "rtl/copp_top_slice_station.sv",
    "rtl/copp_top_timestamp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "copp_tb",
    "files": [
      "tb/copp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parse",
      "+test=poll",
      "+test=cfgload",
      "+test=fifofull",
      "+test=malformed",
      "+test=lookup",
      "+test=buckets",
      "+test=flood",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/copp.py",
  "macros": [
    "copp_slice",
    "copp_agg",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/copp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdicts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
