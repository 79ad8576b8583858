{
  "top": "pfom_corr",
  "files": [
    "build/eco/src/rtl/pfom_pkg.sv",
    "build/eco/src/rtl/pfom_clkgate.sv",
    "build/eco/src/rtl/pfom_rstsync.sv",
    "build/eco/src/rtl/pfom_sram_1024x64.sv",
    "build/eco/src/rtl/pfom_corr_bus.sv",
    "build/eco/src/rtl/pfom_corr_tmem.sv",
    "build/eco/src/rtl/pfom_corr_lane.sv",
    "build/eco/src/rtl/pfom_corr_drain.sv",
    "build/eco/src/rtl/pfom_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pfom_tb",
    "files": [
      "build/eco/src/rtl/pfom_rstsync.sv",
      "build/eco/src/rtl/pfom_sram_512x64.sv",
      "build/eco/src/rtl/pfom_sram_64x64.sv",
      "build/eco/src/rtl/pfom_rx.sv",
      "build/eco/src/rtl/pfom_frame.sv",
      "build/eco/src/rtl/pfom_polar.sv",
      "build/eco/src/rtl/pfom_angft.sv",
      "build/eco/src/rtl/pfom_spec.sv",
      "build/eco/src/rtl/pfom_ift.sv",
      "build/eco/src/rtl/pfom_peak.sv",
      "build/eco/src/rtl/pfom_rank.sv",
      "build/eco/src/rtl/pfom_tx.sv",
      "build/eco/src/rtl/pfom.sv",
      "build/eco/src/tb/pfom_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=order +gaps=30 +stalls=30 +seed=1 +cases=build/eco/src/tests/cases",
      "+test=flat +cases=build/eco/src/tests/cases",
      "+test=bright +cases=build/eco/src/tests/cases",
      "+test=stall +cases=build/eco/src/tests/cases",
      "+test=reset +gaps=10 +seed=2 +partition +cases=build/eco/src/tests/cases",
      "+test=reset +stalls=40 +seed=5 +reset_cycles=3 +cases=build/eco/src/tests/cases",
      "+test=resetmin +seed=3 +partition +cases=build/eco/src/tests/cases",
      "+test=random +gaps=20 +stalls=20 +seed=4 +cases=build/eco/src/tests/cases",
      "+test=random +gaps=50 +stalls=60 +seed=6 +cases=build/eco/src/tests/cases",
      "+test=saturate +cases=build/eco/src/tests/cases"
    ],
    "instance": "dut.u_corr0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pfom_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pfom_corr.mk",
    "sdc": [
      "constraints/pfom_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pattern",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
