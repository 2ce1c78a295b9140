{
  "top": "copp_agg",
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
    "rtl/copp_rf_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "copp_tb",
    "files": [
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
      "rtl/copp_top_timestamp.sv",
      "tb/copp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_agg",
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
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/copp_agg_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
