{
  "top": "pfom_corr",
  "files": [
    "rtl/pfom_pkg.sv",
    "rtl/pfom_clkgate.sv",
    "rtl/pfom_rstsync.sv",
    "rtl/pfom_sram_1024x64.sv",
    "rtl/pfom_corr_bus.sv",
    "rtl/pfom_corr_tmem.sv",
    "rtl/pfom_corr_lane.sv",
    "rtl/pfom_corr_drain.sv",
    "rtl/pfom_corr.sv"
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
      "rtl/pfom_rstsync.sv",
      "rtl/pfom_sram_512x64.sv",
      "rtl/pfom_sram_64x64.sv",
      "rtl/pfom_rx.sv",
      "rtl/pfom_frame.sv",
      "rtl/pfom_polar.sv",
      "rtl/pfom_angft.sv",
      "rtl/pfom_spec.sv",
      "rtl/pfom_ift.sv",
      "rtl/pfom_peak.sv",
      "rtl/pfom_rank.sv",
      "rtl/pfom_tx.sv",
      "rtl/pfom.sv",
      "tb/pfom_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=order +gaps=30 +stalls=30 +seed=1",
      "+test=flat",
      "+test=bright",
      "+test=stall",
      "+test=reset +gaps=10 +seed=2 +partition",
      "+test=reset +stalls=40 +seed=5 +reset_cycles=3",
      "+test=resetmin +seed=3 +partition",
      "+test=random +gaps=20 +stalls=20 +seed=4",
      "+test=random +gaps=50 +stalls=60 +seed=6"
    ],
    "instance": "dut.u_corr0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pfom_model.py",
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
