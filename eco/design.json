{
  "top": "psoct_engine",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/psoct_avg.sv",
    "build/eco1/src/rtl/psoct_avg_pair.sv",
    "build/eco1/src/rtl/psoct_comp.sv",
    "build/eco1/src/rtl/psoct_diff.sv",
    "build/eco1/src/rtl/psoct_diff_cordic.sv",
    "build/eco1/src/rtl/psoct_diff_normalize.sv",
    "build/eco1/src/rtl/psoct_egress.sv",
    "build/eco1/src/rtl/psoct_ingress.sv",
    "build/eco1/src/rtl/psoct_ingress_skid.sv",
    "build/eco1/src/rtl/psoct_recur.sv",
    "build/eco1/src/rtl/psoct_recur_dot.sv",
    "build/eco1/src/rtl/psoct_regs.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/psoct_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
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
      "build/eco1/src/tb/axil_master.sv",
      "build/eco1/src/tb/stream_source.sv",
      "build/eco1/src/tb/stream_sink.sv",
      "build/eco1/src/tb/psoct_engine_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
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
  "model": "build/eco1/src/model/engine.py",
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
