{
  "top": "shp_part",
  "files": [
    "build/eco/src/rtl/shp_pkg.sv",
    "build/eco/src/rtl/lib/shp_sync2.sv",
    "build/eco/src/rtl/lib/shp_reset_sync.sv",
    "build/eco/src/rtl/lib/shp_clock_gate.sv",
    "build/eco/src/rtl/lib/shp_ring_node.sv",
    "build/eco/src/rtl/lib/shp_sram_256x64.sv",
    "build/eco/src/rtl/lib/shp_sram_256x32.sv",
    "build/eco/src/rtl/lib/shp_sram_64x64.sv",
    "build/eco/src/rtl/part/shp_bucket.sv",
    "build/eco/src/rtl/part/shp_credit.sv",
    "build/eco/src/rtl/part/shp_gate_engine.sv",
    "build/eco/src/rtl/part/shp_mult16.sv",
    "build/eco/src/rtl/part/shp_part_regs.sv",
    "build/eco/src/rtl/part/shp_round_robin.sv",
    "build/eco/src/rtl/part/shp_select.sv",
    "build/eco/src/rtl/part/shp_select_deficit.sv",
    "build/eco/src/rtl/part/shp_select_port.sv",
    "build/eco/src/rtl/part/shp_select_window.sv",
    "build/eco/src/rtl/shp_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shp_tb",
    "files": [
      "build/eco/src/rtl/lib/shp_sram_256x48.sv",
      "build/eco/src/rtl/top/shp_top_counter.sv",
      "build/eco/src/rtl/top/shp_top_desc.sv",
      "build/eco/src/rtl/top/shp_top_done.sv",
      "build/eco/src/rtl/top/shp_top_grant.sv",
      "build/eco/src/rtl/top/shp_top_grant_channel.sv",
      "build/eco/src/rtl/top/shp_top_regs.sv",
      "build/eco/src/rtl/top/shp_top_time.sv",
      "build/eco/src/rtl/shp_top.sv",
      "build/eco/src/model/shp_model_pkg.sv",
      "build/eco/src/tb/shp_tb_pkg.sv",
      "build/eco/src/tb/shp_tb_qm.sv",
      "build/eco/src/tb/shp_tb_mac.sv",
      "build/eco/src/tb/shp_tb_ptp.sv",
      "build/eco/src/tb/shp_tb_ring.sv",
      "build/eco/src/tb/shp_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
    "data": [
      "tests/cases/streams.hex",
      "tests/cases/classes.hex",
      "tests/cases/gates.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "model": "build/eco/src/model/shp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/shp_part.func.sdc"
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
