{
  "top": "sf_slice",
  "files": [
    "build/eco/src/rtl/sf_pkg.sv",
    "build/eco/src/rtl/sf_clock_gate.sv",
    "build/eco/src/rtl/sf_sram.sv",
    "build/eco/src/rtl/sf_hash.sv",
    "build/eco/src/rtl/sf_tag.sv",
    "build/eco/src/rtl/sf_victim.sv",
    "build/eco/src/rtl/sf_tracker.sv",
    "build/eco/src/rtl/sf_sweep.sv",
    "build/eco/src/rtl/sf_bist.sv",
    "build/eco/src/rtl/sf_out.sv",
    "build/eco/src/rtl/sf_slice.sv"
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
      "build/eco/src/rtl/sf_sync.sv",
      "build/eco/src/rtl/sf_reset_sync.sv",
      "build/eco/src/rtl/sf_rr_arbiter.sv",
      "build/eco/src/rtl/sf_req_queue.sv",
      "build/eco/src/rtl/sf_result_port.sv",
      "build/eco/src/rtl/sf_clamp.sv",
      "build/eco/src/rtl/sf_ingress.sv",
      "build/eco/src/rtl/sf_dist.sv",
      "build/eco/src/rtl/sf_cfg.sv",
      "build/eco/src/rtl/sf_merge.sv",
      "build/eco/src/rtl/sf_bisnp_arb.sv",
      "build/eco/src/rtl/sf_birsp_route.sv",
      "build/eco/src/rtl/sf_seq.sv",
      "build/eco/src/rtl/sf_pm_if.sv",
      "build/eco/src/rtl/sf_top.sv",
      "build/eco/src/tb/sf_ref_model.sv",
      "build/eco/src/tb/sf_top_tb.sv"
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
  "model": "build/eco/src/tb/sf_ref_model.sv",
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
