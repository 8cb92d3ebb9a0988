{
  "top": "dice",
  "files": [
    "rtl/dice_reset_sync.sv",
    "rtl/dice_sync.sv",
    "rtl/dice_clock_gate.sv",
    "rtl/dice_sram_2p_512x32.sv",
    "rtl/dice_sram_2p_512x16.sv",
    "rtl/dice_sram_1p_256x64.sv",
    "rtl/dice_ingest.sv",
    "rtl/dice_fetch.sv",
    "rtl/dice_lane.sv",
    "rtl/dice_project.sv",
    "rtl/dice_cordic.sv",
    "rtl/dice_post.sv",
    "rtl/dice_out.sv",
    "rtl/dice_regs.sv",
    "rtl/dice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ctl_clk", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dice_tb",
    "files": ["tb/dice_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=table",
      "+test=config",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_xfer",
      "+test=malformed",
      "+test=fullscale",
      "+test=pause",
      "+test=reset_scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dice_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
