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
    "rtl/sky130/sram_512x32.v",
    "rtl/sky130/sram_256x32.v",
    "rtl/sky130/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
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
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/prd.mk",
    "sdc": [
      "constraints/prd_func.sdc"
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
