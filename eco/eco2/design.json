{
  "top": "tarawera_ecr",
  "files": [
    "build/eco2/source/rtl/ecr_sync.sv",
    "build/eco2/source/rtl/ecr_reset_sync.sv",
    "build/eco2/source/rtl/ecr_clock_gate.sv",
    "build/eco2/source/rtl/ecr_sram_256x32.sv",
    "build/eco2/source/rtl/ecr_sram_512x32.sv",
    "build/eco2/source/rtl/ecr_sram_512x64.sv",
    "build/eco2/source/rtl/ecr_rx_path.sv",
    "build/eco2/source/rtl/ecr_nco.sv",
    "build/eco2/source/rtl/ecr_ref_delay.sv",
    "build/eco2/source/rtl/ecr_lane.sv",
    "build/eco2/source/rtl/ecr_canceller.sv",
    "build/eco2/source/rtl/ecr_freq_loop.sv",
    "build/eco2/source/rtl/ecr_capture.sv",
    "build/eco2/source/rtl/ecr_regs.sv",
    "build/eco2/source/rtl/ecr_apb_bridge.sv",
    "build/eco2/source/rtl/tarawera_ecr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarawera_ecr_tb",
    "files": [
      "build/eco2/source/tb/tarawera_ecr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco2/source/tests/cases",
      "+test=impulse_lags +cases=build/eco2/source/tests/cases",
      "+test=converge +cases=build/eco2/source/tests/cases",
      "+test=delay255 +cases=build/eco2/source/tests/cases",
      "+test=loop +cases=build/eco2/source/tests/cases",
      "+test=taps +cases=build/eco2/source/tests/cases",
      "+test=resets",
      "+test=host_slots",
      "+test=clip_count +cases=build/eco2/source/tests/cases",
      "+test=clip_meet",
      "+test=clip_stop",
      "+test=hold_seen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/source/model/ecr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/eco2_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
