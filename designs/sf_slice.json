{
  "top": "sf_slice",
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
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_top_tb",
    "files": [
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
      "rtl/sf_top.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sf_slice.sdc"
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