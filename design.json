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
    }
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/zs_reference_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/junedar_zs_func.sdc"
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