{
  "top": "psoct_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/psoct_avg.sv",
    "rtl/psoct_avg_pair.sv",
    "rtl/psoct_comp.sv",
    "rtl/psoct_diff.sv",
    "rtl/psoct_diff_cordic.sv",
    "rtl/psoct_diff_normalize.sv",
    "rtl/psoct_egress.sv",
    "rtl/psoct_ingress.sv",
    "rtl/psoct_ingress_skid.sv",
    "rtl/psoct_recur.sv",
    "rtl/psoct_recur_dot.sv",
    "rtl/psoct_regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/psoct_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psoct_engine_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/psoct_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=errors",
      "+test=layers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=regs",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}