{
  "top": "redondela_tv",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_ram.sv",
    "rtl/table_ram.sv",
    "rtl/hit_ingress.sv",
    "rtl/time_walk.sv",
    "rtl/hit_convert.sv",
    "rtl/frame_store.sv",
    "rtl/centroid_div.sv",
    "rtl/moment_unit.sv",
    "rtl/eigen_lane.sv",
    "rtl/eigen_seed.sv",
    "rtl/eigen_solver.sv",
    "rtl/track_egress.sv",
    "rtl/bypass_pipe.sv",
    "rtl/apb_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/redondela_tv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "redondela_tv_tb",
    "files": ["tb/redondela_tv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter +seed=2",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=short",
      "+test=config +seed=3",
      "+test=core_reset +seed=4",
      "+test=reset_phases +seed=5 +verilator+rand+reset+2",
      "+test=reset_phases +seed=6 +verilator+rand+reset+2",
      "+test=table_reset +seed=8",
      "+test=apb_reset_write +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/redondela_tv.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
