{
  "top": "shp_top",
  "files": [
    "rtl/shp_pkg.sv",
    "rtl/lib/shp_sync2.sv",
    "rtl/lib/shp_reset_sync.sv",
    "rtl/lib/shp_clock_gate.sv",
    "rtl/lib/shp_ring_node.sv",
    "rtl/lib/shp_sram_256x64.sv",
    "rtl/lib/shp_sram_256x32.sv",
    "rtl/lib/shp_sram_64x64.sv",
    "rtl/part/shp_bucket.sv",
    "rtl/part/shp_credit.sv",
    "rtl/part/shp_gate_engine.sv",
    "rtl/part/shp_gate_search.sv",
    "rtl/part/shp_mult16.sv",
    "rtl/part/shp_part_regs.sv",
    "rtl/part/shp_round_robin.sv",
    "rtl/part/shp_select.sv",
    "rtl/part/shp_select_deficit.sv",
    "rtl/part/shp_select_port.sv",
    "rtl/part/shp_select_window.sv",
    "rtl/part/shp_stamp_time.sv",
    "rtl/shp_part.sv",
    "rtl/lib/shp_sram_256x48.sv",
    "rtl/top/shp_top_counter.sv",
    "rtl/top/shp_top_desc.sv",
    "rtl/top/shp_top_done.sv",
    "rtl/top/shp_top_grant.sv",
    "rtl/top/shp_top_grant_channel.sv",
    "rtl/top/shp_top_regs.sv",
    "rtl/top/shp_top_time.sv",
    "rtl/shp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_ptp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ptp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shp_tb",
    "files": [
      "model/shp_model_pkg.sv",
      "tb/shp_tb_pkg.sv",
      "tb/shp_tb_qm.sv",
      "tb/shp_tb_mac.sv",
      "tb/shp_tb_ptp.sv",
      "tb/shp_tb_ring.sv",
      "tb/shp_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases/streams.hex",
      "tests/cases/classes.hex",
      "tests/cases/gates.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isolation",
      "+test=order",
      "+test=window",
      "+test=idle",
      "+test=credit",
      "+test=gates",
      "+test=ringmap",
      "+test=stress",
      "+test=reset_core",
      "+test=reset_ring_ptp",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "shp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/shp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
