{
  "top": "ceq",
  "files": [
    "build/eco-1.2/rtl/ceq_pkg.sv",
    "build/eco-1.2/rtl/ceq_solver_pkg.sv",
    "build/eco-1.2/rtl/ceq_sram_512x64.sv",
    "build/eco-1.2/rtl/ceq_sram_256x32.sv",
    "build/eco-1.2/rtl/ceq_sram_64x64.sv",
    "build/eco-1.2/rtl/ceq_clock_gate.sv",
    "build/eco-1.2/rtl/ceq_sync.sv",
    "build/eco-1.2/rtl/ceq_reset_sync.sv",
    "build/eco-1.2/rtl/ceq_schedule.sv",
    "build/eco-1.2/rtl/ceq_ingest.sv",
    "build/eco-1.2/rtl/ceq_chip_buffer.sv",
    "build/eco-1.2/rtl/ceq_tap_store.sv",
    "build/eco-1.2/rtl/ceq_fir_lane.sv",
    "build/eco-1.2/rtl/ceq_fir.sv",
    "build/eco-1.2/rtl/ceq_apb_regs.sv",
    "build/eco-1.2/rtl/ceq_cfg_sync.sv",
    "build/eco-1.2/rtl/ceq_status_sync.sv",
    "build/eco-1.2/rtl/ceq_recip.sv",
    "build/eco-1.2/rtl/ceq_cmac.sv",
    "build/eco-1.2/rtl/ceq_mac_array.sv",
    "build/eco-1.2/rtl/ceq_work_array.sv",
    "build/eco-1.2/rtl/ceq_pe_intake.sv",
    "build/eco-1.2/rtl/ceq_corr.sv",
    "build/eco-1.2/rtl/ceq_seq.sv",
    "build/eco-1.2/rtl/ceq_solver.sv",
    "build/eco-1.2/rtl/ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 26.04,
      "target_ns": 26.04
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
    "top": "ceq_tb",
    "files": [
      "build/eco-1.2/tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco-1.2/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=north",
      "+test=late",
      "+test=samples",
      "+test=apb_zero",
      "+test=extremes",
      "+test=delay_change",
      "+test=slots",
      "+test=shadow_start",
      "+test=core_held +cases=build/eco-1.2/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ceq_func.sdc"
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
