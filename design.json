{
  "top": "tarawera_ecr",
  "files": [
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_sram_256x32.sv",
    "rtl/ecr_sram_512x32.sv",
    "rtl/ecr_sram_512x64.sv",
    "rtl/ecr_rx_path.sv",
    "rtl/ecr_nco.sv",
    "rtl/ecr_ref_delay.sv",
    "rtl/ecr_lane.sv",
    "rtl/ecr_canceller.sv",
    "rtl/ecr_freq_loop.sv",
    "rtl/ecr_capture.sv",
    "rtl/ecr_regs.sv",
    "rtl/ecr_apb_bridge.sv",
    "rtl/tarawera_ecr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tarawera_ecr_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=impulse_lags",
      "+test=converge",
      "+test=delay255",
      "+test=loop",
      "+test=taps",
      "+test=resets",
      "+test=host_slots",
      "+test=clip_count",
      "+test=clip_meet",
      "+test=clip_stop",
      "+test=hold_seen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/grade_125.sdc", "constraints/func.sdc", "constraints/multicycle.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
