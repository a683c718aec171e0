{
  "top": "vce",
  "files": [
    "rtl/vce_sync.sv",
    "rtl/vce_reset_sync.sv",
    "rtl/vce_clock_gate.sv",
    "rtl/vce_sram.sv",
    "rtl/vce_bank.sv",
    "rtl/vce_pilot.sv",
    "rtl/vce_ingress.sv",
    "rtl/vce_readout.sv",
    "rtl/vce_normalizer.sv",
    "rtl/vce_regs.sv",
    "rtl/vce_ahb.sv",
    "rtl/vce_bist.sv",
    "rtl/vce_sequencer.sv",
    "rtl/vce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vce_tb",
    "files": ["tb/vce_model.sv", "tb/vce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backtoback",
      "+test=saturation",
      "+test=ahb",
      "+test=resets +part=traffic",
      "+test=resets +part=bridge",
      "+test=bist",
      "+test=period_end",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vce_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/vce_func.sdc"]},
  "goal": {"figure": "beat_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
