{
  "top": "olenek_rf",
  "files": [
    "rtl/olenek_sync.sv",
    "rtl/olenek_reset_sync.sv",
    "rtl/olenek_clock_gate.sv",
    "rtl/olenek_sram_2p.sv",
    "rtl/olenek_cluster_finder.sv",
    "rtl/olenek_projection.sv",
    "rtl/olenek_crossbar.sv",
    "rtl/olenek_bank.sv",
    "rtl/olenek_road_finder.sv",
    "rtl/olenek_pairing.sv",
    "rtl/olenek_event_ctrl.sv",
    "rtl/olenek_counters.sv",
    "rtl/olenek_apb_regs.sv",
    "rtl/olenek_cdc.sv",
    "rtl/olenek_mbist_ctrl.sv",
    "rtl/olenek_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olenek_rf_tb",
    "files": [
      "tb/olenek_rf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=frames",
      "+test=random",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mbist",
      "+test=mbist_fault +stuck_banks=8421",
      "+test=queues",
      "+test=clusters",
      "+test=numbers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olenek_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
