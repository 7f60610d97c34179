{
  "top": "junedar_zs",
  "files": [
    "build/junedar_zs_c0/src/rtl/junedar_zs_pkg.sv",
    "build/junedar_zs_c0/src/rtl/sync_cell.sv",
    "build/junedar_zs_c0/src/rtl/clock_gate.sv",
    "build/junedar_zs_c0/src/rtl/tile_ram.sv",
    "build/junedar_zs_c0/src/rtl/age_matrix.sv",
    "build/junedar_zs_c0/src/rtl/overlap_check.sv",
    "build/junedar_zs_c0/src/rtl/quad_intake.sv",
    "build/junedar_zs_c0/src/rtl/test_lane.sv",
    "build/junedar_zs_c0/src/rtl/tile_store.sv",
    "build/junedar_zs_c0/src/rtl/depth_read.sv",
    "build/junedar_zs_c0/src/rtl/quad_bounds.sv",
    "build/junedar_zs_c0/src/rtl/depth_summary.sv",
    "build/junedar_zs_c0/src/rtl/tile_engine.sv",
    "build/junedar_zs_c0/src/rtl/l2_port.sv",
    "build/junedar_zs_c0/src/rtl/control_word.sv",
    "build/junedar_zs_c0/src/rtl/control_regs.sv",
    "build/junedar_zs_c0/src/rtl/texture_passthrough.sv",
    "build/junedar_zs_c0/src/rtl/junedar_zs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "l2_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "junedar_zs_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "build/junedar_zs_c0/src/model/zs_reference_pkg.sv",
      "build/junedar_zs_c0/src/tb/zs_bench_pkg.sv",
      "build/junedar_zs_c0/src/tb/zs_rasterizer_driver.sv",
      "build/junedar_zs_c0/src/tb/zs_shader_model.sv",
      "build/junedar_zs_c0/src/tb/zs_l2_memory.sv",
      "build/junedar_zs_c0/src/tb/zs_control_master.sv",
      "build/junedar_zs_c0/src/tb/zs_scoreboard.sv",
      "build/junedar_zs_c0/src/tb/junedar_zs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=tiles",
      "+test=axi",
      "+test=resets",
      "+test=registers",
      "+test=passthrough",
      "+test=l2",
      "+test=inflight",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/junedar_zs_c0/src/model/zs_reference_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/junedar_zs_c0_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
