{
  "top": "globeflower_hbs",
  "files": [
    "rtl/globeflower_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/splat_offset.sv",
    "rtl/splat_lane.sv",
    "rtl/splat_profile_table.sv",
    "rtl/splat_hazard.sv",
    "rtl/splat_bank.sv",
    "rtl/splat_tile.sv",
    "rtl/cand_intake.sv",
    "rtl/radiance_boost.sv",
    "rtl/depth_sorter.sv",
    "rtl/sprite_setup.sv",
    "rtl/pass_issue.sv",
    "rtl/drain_ctrl.sv",
    "rtl/axi_cfg_slave.sv",
    "rtl/axi_cfg_core.sv",
    "rtl/axi_cfg.sv",
    "rtl/globeflower_hbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "globeflower_hbs_tb",
    "files": [
      "tb/globeflower_hbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=drain",
      "+test=framing",
      "+test=config",
      "+test=commit,commit_backlog,commit_idle,commit_rule1",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/globeflower_model.py",
  "macros": [
    "splat_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/globeflower_hbs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stall_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
