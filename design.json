{
  "top": "mre",
  "files": [
    "rtl/mre_sync.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_clock_mux.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_1p256x64.sv",
    "rtl/mre_sram_1p512x32.sv",
    "rtl/mre_bank.sv",
    "rtl/mre_table.sv",
    "rtl/mre_cal.sv",
    "rtl/mre_fetch.sv",
    "rtl/mre_ingest.sv",
    "rtl/mre_ctrl.sv",
    "rtl/mre_out.sv",
    "rtl/mre_apb.sv",
    "rtl/mre_apb_core.sv",
    "rtl/mre_lane.sv",
    "rtl/mre_line_unit.sv",
    "rtl/mre_line.sv",
    "rtl/mre_group.sv",
    "rtl/mre_tri_multiplier.sv",
    "rtl/mre_tri_divider.sv",
    "rtl/mre_tri.sv",
    "rtl/mre_track.sv",
    "rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "test_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=frames",
      "+test=apb",
      "+test=apb +clk_stretch=4",
      "+test=backpressure",
      "+test=directed",
      "+test=reset_core +case=workload +replay=review",
      "+test=reset_apb +case=workload",
      "+test=reset_both +case=workload +replay=review +verilator+rand+reset+2",
      "+test=reset_crossing +case=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mre_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
