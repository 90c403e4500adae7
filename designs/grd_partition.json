{
  "top": "grd_partition",
  "files": [
    "rtl/grd_reset_sync.sv",
    "rtl/grd_sram_1024x32.sv",
    "rtl/grd_bank_accumulator.sv",
    "rtl/grd_multiply_lane.sv",
    "rtl/grd_pixel_normalize.sv",
    "rtl/grd_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grd_partition_tb",
    "files": [
      "tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv",
      "tb/grd_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=test_mode",
      "+test=collision",
      "+test=saturation",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grd_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grd_partition/config.mk",
    "sdc": [
      "constraints/grd_partition.func.sdc"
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
