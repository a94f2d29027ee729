{
  "top": "hts_top",
  "files": [
    "build/eco/src/rtl/hts_clock_gate.sv",
    "build/eco/src/rtl/hts_sync.sv",
    "build/eco/src/rtl/hts_reset_sync.sv",
    "build/eco/src/rtl/hts_sram.sv",
    "build/eco/src/rtl/hts_weight.sv",
    "build/eco/src/rtl/hts_decision.sv",
    "build/eco/src/rtl/hts_locator.sv",
    "build/eco/src/rtl/hts_pixel_in.sv",
    "build/eco/src/rtl/hts_linebuf.sv",
    "build/eco/src/rtl/hts_drop_out.sv",
    "build/eco/src/rtl/hts_lane.sv",
    "build/eco/src/rtl/hts_regfile.sv",
    "build/eco/src/rtl/hts_regport.sv",
    "build/eco/src/rtl/hts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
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
      "build/eco/src/tb/hts_protocol_check.sv",
      "build/eco/src/tb/hts_tb.sv"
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
      "+test=resets",
      "+test=eco_tables +saturate=1",
      "+test=eco_tables +saturate=0",
      "+test=eco_switch"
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
