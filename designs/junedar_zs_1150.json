{
  "top": "junedar_zs",
  "files": [
    "rtl/junedar_zs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_ram.sv",
    "rtl/age_matrix.sv",
    "rtl/overlap_check.sv",
    "rtl/quad_intake.sv",
    "rtl/test_lane.sv",
    "rtl/tile_store.sv",
    "rtl/depth_read.sv",
    "rtl/quad_bounds.sv",
    "rtl/depth_summary.sv",
    "rtl/tile_engine.sv",
    "rtl/l2_port.sv",
    "rtl/control_word.sv",
    "rtl/control_regs.sv",
    "rtl/texture_passthrough.sv",
    "rtl/junedar_zs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.738,
      "target_ns": 1.738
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
      "model/zs_reference_pkg.sv",
      "tb/zs_bench_pkg.sv",
      "tb/zs_rasterizer_driver.sv",
      "tb/zs_shader_model.sv",
      "tb/zs_l2_memory.sv",
      "tb/zs_control_master.sv",
      "tb/zs_scoreboard.sv",
      "tb/junedar_zs_tb.sv"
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
  "model": "model/zs_reference_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/junedar_zs_1150.mk",
    "sdc": [
      "constraints/junedar_zs_1150_func.sdc"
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
