{
  "top": "badajoz",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "cclk", "period_ns": 9.524, "target_ns": 9.524},
    {"port": "lclk0", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "lclk1", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "lclk2", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "lclk3", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "rclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "link0_rst_n", "active": "low", "sync": false},
    {"port": "link1_rst_n", "active": "low", "sync": false},
    {"port": "link2_rst_n", "active": "low", "sync": false},
    {"port": "link3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "badajoz_tb",
    "files": ["tb/badajoz_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/badajoz_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "sdi_link"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/badajoz/config.mk", "sdc": ["sdc/badajoz_func.sdc", "sdc/badajoz_shift.sdc"]},
  "goal": {"figure": "bench_line_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
