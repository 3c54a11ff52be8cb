{
  "top": "festoon_rse",
  "files": [
    "rtl/candidate_out.sv",
    "rtl/channelizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_multiplier.sv",
    "rtl/config_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/dfe_input.sv",
    "rtl/festoon_rse.sv",
    "rtl/fft64.sv",
    "rtl/fft64_butterfly.sv",
    "rtl/power_unit.sv",
    "rtl/raster_map.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/sorter.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_n",
      "period_ns": 9.765,
      "target_ns": 9.765
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "festoon_rse_tb",
    "files": [
      "tb/festoon_rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_n",
      "+test=resets",
      "+test=mode_switch",
      "+test=ready_random",
      "+test=back_pressure",
      "+test=gain_steps",
      "+test=masked",
      "+test=full_scale",
      "+test=list_extremes",
      "+test=late_ready",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/festoon_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/festoon_rse_w.sdc"
    ]
  },
  "goal": {
    "figure": "bench_w_cycles_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}