{
  "top": "sdi_link",
  "files": [
    "rtl/sdi_link.v",
    "rtl/link_*.v",
    "rtl/sram_2p_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_cross.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 9.524,
      "target_ns": 9.524
    },
    {
      "port": "lclk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "badajoz_tb",
    "files": [
      "rtl/badajoz.v",
      "rtl/release_unit.v",
      "rtl/lb_write.v",
      "rtl/line_buffer.v",
      "rtl/lb_read.v",
      "rtl/raster_out.v",
      "rtl/pattern_gen.v",
      "rtl/compare.v",
      "rtl/mismatch_log.v",
      "rtl/error_map.v",
      "rtl/top_ring*.v",
      "rtl/sram_2p_1024x32.v",
      "rtl/sram_1p_1024x64.v",
      "tb/badajoz_tb_pkg.sv",
      "tb/sdi_source.sv",
      "tb/ring_host.sv",
      "tb/raster_monitor.sv",
      "tb/badajoz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=golden",
      "+test=ring +seed=3",
      "+test=lock",
      "+test=resets_link_core +seed=1",
      "+test=resets_ring_all +seed=2",
      "+test=lines",
      "+test=wrap",
      "+test=stall",
      "+test=errors",
      "+test=stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/badajoz_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdi_link/config.mk",
    "sdc": [
      "sdc/sdi_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}