{
  "top": "hts_top",
  "files": [
    "rtl/hts_clock_gate.sv",
    "rtl/hts_sync.sv",
    "rtl/hts_reset_sync.sv",
    "rtl/hts_sram.sv",
    "rtl/hts_weight.sv",
    "rtl/hts_decision.sv",
    "rtl/hts_locator.sv",
    "rtl/hts_pixel_in.sv",
    "rtl/hts_linebuf.sv",
    "rtl/hts_drop_out.sv",
    "rtl/hts_lane.sv",
    "rtl/hts_regfile.sv",
    "rtl/hts_regport.sv",
    "rtl/hts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hts_tb",
    "files": [
      "tb/hts_protocol_check.sv",
      "tb/hts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=tables",
      "+test=lag",
      "+test=planes",
      "+test=pauses",
      "+test=regport",
      "+test=resets +part=sweep",
      "+test=resets +part=short",
      "+test=resets +part=traffic",
      "+test=resets +part=flight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hts_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/hts_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
