{
  "top": "prd",
  "files": [
    "rtl/prd.v",
    "rtl/prd_ingress.v",
    "rtl/prd_ingress_fifo.v",
    "rtl/prd_report.v",
    "rtl/prd_slice.v",
    "rtl/slice_timing.v",
    "rtl/fft64*.v",
    "rtl/tone_sum.v",
    "rtl/hop_sched.v",
    "rtl/corr.v",
    "rtl/acc_update.v",
    "rtl/estimator.v",
    "rtl/cordic.v",
    "rtl/slice_report_fifo.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/ihp/sram_512x32.v",
    "rtl/ihp/sram_256x32.v",
    "rtl/ihp/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "smp_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prd_tb",
    "files": [
      "tb/prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=schedule",
      "+test=reconfig",
      "+test=backpressure",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=random1",
      "+test=random2",
      "+test=clock_stop",
      "+test=test_reset",
      "+test=reenable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prd.mk",
    "sdc": [
      "constraints/prd_ihp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
