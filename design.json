{
  "top": "stowe_csc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/metal_revision.sv",
    "rtl/clock_ctrl.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_prefetch.sv",
    "rtl/beat_port.sv",
    "rtl/ingress.sv",
    "rtl/calibration.sv",
    "rtl/front_end.sv",
    "rtl/features.sv",
    "rtl/decision_tree.sv",
    "rtl/carry_save_tree.sv",
    "rtl/network.sv",
    "rtl/write_line.sv",
    "rtl/classifier.sv",
    "rtl/sync_fifo.sv",
    "rtl/morphology.sv",
    "rtl/tile_stats.sv",
    "rtl/class_out.sv",
    "rtl/tile_out.sv",
    "rtl/back_end.sv",
    "rtl/march_bist.sv",
    "rtl/stowe_csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stowe_csc_tb",
    "files": [
      "tb/stowe_csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=idle",
      "+test=slowline",
      "+test=config",
      "+test=bist",
      "+test=reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=strips",
      "+test=classifier",
      "+test=faults +sram_fault0=flip,u_bank_a.u_sram_3,300,17,28789 +sram_fault1=stuck,u_bank,5,1,101827,201820 +sram_fault2=stuck,u_linebuf,9,0,101827,201820"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stowe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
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
