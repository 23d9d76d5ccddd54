{
  "top": "sf_top",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_hash.sv",
    "rtl/sf_tag.sv",
    "rtl/sf_victim.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_sweep.sv",
    "rtl/sf_bist.sv",
    "rtl/sf_out.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_rr_arbiter.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_result_port.sv",
    "rtl/sf_clamp.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_dist.sv",
    "rtl/sf_cfg.sv",
    "rtl/sf_merge.sv",
    "rtl/sf_bisnp_arb.sv",
    "rtl/sf_birsp_route.sv",
    "rtl/sf_seq.sv",
    "rtl/sf_pm_if.sv",
    "rtl/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_pm",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_top_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=storm",
      "+test=latency",
      "+test=hash",
      "+test=replay",
      "+test=config",
      "+test=power",
      "+test=reset_core",
      "+test=reset_pm",
      "+test=bist",
      "+test=stray",
      "+test=held_again",
      "+test=victim"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_evictions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}