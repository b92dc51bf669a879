{
  "top": "jwg4",
  "files": [
    "rtl/jwg_sync.sv",
    "rtl/jwg_reset_sync.sv",
    "rtl/jwg_apb_reset_sync.sv",
    "rtl/jwg_clock_gate.sv",
    "rtl/jwg_bist_collar.sv",
    "rtl/jwg_sram_code.sv",
    "rtl/jwg_sram_sine.sv",
    "rtl/jwg_sram_waypoint.sv",
    "rtl/jwg_sram_delay.sv",
    "rtl/jwg_nco.sv",
    "rtl/jwg_sincos.sv",
    "rtl/jwg_chip_gen.sv",
    "rtl/jwg_pulse_gate.sv",
    "rtl/jwg_modulator.sv",
    "rtl/jwg_waypoint.sv",
    "rtl/jwg_delay_line.sv",
    "rtl/jwg_gain.sv",
    "rtl/jwg_source.sv",
    "rtl/jwg_noise_generator.sv",
    "rtl/jwg_noise_fir.sv",
    "rtl/jwg_noise.sv",
    "rtl/jwg_code_mem.sv",
    "rtl/jwg_summer.sv",
    "rtl/jwg_bist.sv",
    "rtl/jwg_global_regs.sv",
    "rtl/jwg_regbus.sv",
    "rtl/jwg_apb_bridge.sv",
    "rtl/jwg.sv",
    "rtl/jwg4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jwg_tb",
    "files": [
      "model/jwg_model_pkg.sv",
      "tb/jwg_tb_pkg.sv",
      "tb/jwg_tb_if.sv",
      "tb/jwg_bench_pkg.sv",
      "tb/jwg_tb.sv"
    ],
    "inc": [],
    "defines": {
      "JWG_TOP": "jwg4",
      "JWG_SOURCES": "4"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_random +seed=7",
      "+test=reset_sweep",
      "+test=epoch",
      "+test=access",
      "+test=codemem",
      "+test=stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jwg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jwg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
