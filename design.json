{
  "top": "skr",
  "files": [
    "rtl/skr_backend_pkg.sv",
    "rtl/skr.sv",
    "rtl/skr_backend.sv",
    "rtl/skr_clock_gate.sv",
    "rtl/skr_csr.sv",
    "rtl/skr_csr_core.sv",
    "rtl/skr_fill_in.sv",
    "rtl/skr_kcc.sv",
    "rtl/skr_lane.sv",
    "rtl/skr_ldc.sv",
    "rtl/skr_miss_out.sv",
    "rtl/skr_pair_out.sv",
    "rtl/skr_ptc.sv",
    "rtl/skr_remap.sv",
    "rtl/skr_req_in.sv",
    "rtl/skr_reset_sync.sv",
    "rtl/skr_rf_64x64.sv",
    "rtl/skr_seq.sv",
    "rtl/skr_sram_256x128.sv",
    "rtl/skr_sram_256x32.sv",
    "rtl/skr_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skr_tb",
    "files": [
      "tb/skr_tb_pkg.sv",
      "tb/skr_tb_axi.sv",
      "tb/skr_tb_fetch.sv",
      "tb/skr_tb_pairs.sv",
      "tb/skr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=examples",
      "+test=layouts",
      "+test=errors",
      "+test=misses",
      "+test=backpressure",
      "+test=resets",
      "+test=csr",
      "+test=workload",
      "+test=latency",
      "+test=dr10",
      "+test=separate",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/skr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/skr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
