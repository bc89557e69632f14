{
  "top": "dugong_tae",
  "files": [
    "rtl/tae_sync2.sv",
    "rtl/tae_clock_mux.sv",
    "rtl/tae_clock_gate.sv",
    "rtl/tae_ram_256x32.sv",
    "rtl/tae_ram_256x64.sv",
    "rtl/tae_rf_128x64.sv",
    "rtl/tae_detport.sv",
    "rtl/tae_align.sv",
    "rtl/tae_surv.sv",
    "rtl/tae_extract_trace.sv",
    "rtl/tae_extract_error.sv",
    "rtl/tae_extract.sv",
    "rtl/tae_stats.sv",
    "rtl/tae_grad_lane.sv",
    "rtl/tae_grad.sv",
    "rtl/tae_update.sv",
    "rtl/tae_ctrl.sv",
    "rtl/tae_ahb.sv",
    "rtl/dugong_tae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_dugong_tae",
    "files": [
      "tb/tb_tae_pkg.sv",
      "tb/tb_port_checks.sv",
      "tb/tb_dugong_tae.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_ch",
      "+test=reset_h",
      "+test=reset_short",
      "+test=stats_rmw",
      "+test=gaps",
      "+test=idle_ahb",
      "+test=lead",
      "+test=delays +case=delays_long",
      "+test=delays +case=delays_short",
      "+test=freeze",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tae_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
