{
  "top": "nprach",
  "files": [
    "rtl/nprach_sync.sv",
    "rtl/nprach_reset_sync.sv",
    "rtl/nprach_clock_gate.sv",
    "rtl/nprach_sram.sv",
    "rtl/nprach_regs.sv",
    "rtl/nprach_cdc.sv",
    "rtl/nprach_ingest.sv",
    "rtl/nprach_hop.sv",
    "rtl/nprach_gather.sv",
    "rtl/nprach_accum.sv",
    "rtl/nprach_twiddle.sv",
    "rtl/nprach_lane.sv",
    "rtl/nprach_search.sv",
    "rtl/nprach_peak.sv",
    "rtl/nprach_report.sv",
    "rtl/nprach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nprach_tb",
    "files": [
      "tb/nprach_tb_pkg.sv",
      "tb/nprach_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload +case=two_ue_48",
      "+test=cases +cases=timing_sign,collision,offset36_12 +ready=1 +gaps=5",
      "+test=cases +cases=reps_1,no_detection,saturation,fifo_full +ready=2 +hold=fifo_full",
      "+test=cases +cases=reps_128,config_pair,product_corner +ready=1",
      "+test=cases +cases=clear_after_long +ready=2",
      "+test=b2b +cases=sustained_48 +pause_beat=1007 +pause_cycles=794",
      "+test=errors +cases=framing_error,refused_config,framing_odd",
      "+test=registers +seed=3",
      "+test=reset_clk +seed=11",
      "+test=reset_ahb +seed=12",
      "+test=reset_both +seed=13",
      "+test=reset_clk +seed=21 +hclk_ns=19.91 +hclk_delay_ns=7.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nprach_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/nprach.mk",
    "sdc": [
      "constraints/nprach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
