{
  "top": "shingle_pg",
  "files": [
    "rtl/shingle_pg_pkg.sv",
    "rtl/bank_sram.sv",
    "rtl/bilinear_filter.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/config_divider.sv",
    "rtl/config_sync.sv",
    "rtl/coord_unit.sv",
    "rtl/fill_bus.sv",
    "rtl/fill_convert.sv",
    "rtl/group_broadcast.sv",
    "rtl/group_control.sv",
    "rtl/miss_queue.sv",
    "rtl/paint_lane.sv",
    "rtl/pixel_output.sv",
    "rtl/quad_gather.sv",
    "rtl/read_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/shingle_pg.sv",
    "rtl/span_input.sv",
    "rtl/span_walker.sv",
    "rtl/status_counters.sv",
    "rtl/tag_lookup.sv",
    "rtl/tag_store.sv",
    "rtl/walker_reduce.sv",
    "rtl/walker_start.sv",
    "rtl/walker_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.313,
      "target_ns": 6.313
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shingle_pg_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_span_driver.sv",
      "tb/tb_pixel_checker.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_axi_monitor.sv",
      "tb/shingle_pg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=folds",
      "+test=reduction",
      "+test=formats",
      "+test=resets_paint",
      "+test=resets_ring",
      "+test=resets_both",
      "+test=cdc_sweep",
      "+test=apply",
      "+test=axi_errors",
      "+test=random_start +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/paint_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
