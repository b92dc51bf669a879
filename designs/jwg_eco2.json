{
  "top": "jwg",
  "files": [
    "build/jwg_eco2/src/rtl/jwg_sync.sv",
    "build/jwg_eco2/src/rtl/jwg_reset_sync.sv",
    "build/jwg_eco2/src/rtl/jwg_apb_reset_sync.sv",
    "build/jwg_eco2/src/rtl/jwg_clock_gate.sv",
    "build/jwg_eco2/src/rtl/jwg_bist_collar.sv",
    "build/jwg_eco2/src/rtl/jwg_sram_code.sv",
    "build/jwg_eco2/src/rtl/jwg_sram_sine.sv",
    "build/jwg_eco2/src/rtl/jwg_sram_waypoint.sv",
    "build/jwg_eco2/src/rtl/jwg_sram_delay.sv",
    "build/jwg_eco2/src/rtl/jwg_nco.sv",
    "build/jwg_eco2/src/rtl/jwg_sincos.sv",
    "build/jwg_eco2/src/rtl/jwg_chip_gen.sv",
    "build/jwg_eco2/src/rtl/jwg_pulse_gate.sv",
    "build/jwg_eco2/src/rtl/jwg_modulator.sv",
    "build/jwg_eco2/src/rtl/jwg_waypoint.sv",
    "build/jwg_eco2/src/rtl/jwg_delay_line.sv",
    "build/jwg_eco2/src/rtl/jwg_gain.sv",
    "build/jwg_eco2/src/rtl/jwg_source.sv",
    "build/jwg_eco2/src/rtl/jwg_noise_generator.sv",
    "build/jwg_eco2/src/rtl/jwg_noise_fir.sv",
    "build/jwg_eco2/src/rtl/jwg_noise.sv",
    "build/jwg_eco2/src/rtl/jwg_code_mem.sv",
    "build/jwg_eco2/src/rtl/jwg_summer.sv",
    "build/jwg_eco2/src/rtl/jwg_bist.sv",
    "build/jwg_eco2/src/rtl/jwg_global_regs.sv",
    "build/jwg_eco2/src/rtl/jwg_regbus.sv",
    "build/jwg_eco2/src/rtl/jwg_apb_bridge.sv",
    "build/jwg_eco2/src/rtl/jwg.sv"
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
      "build/jwg_eco2/src/model/jwg_model_pkg.sv",
      "build/jwg_eco2/src/tb/jwg_tb_pkg.sv",
      "build/jwg_eco2/src/tb/jwg_tb_if.sv",
      "build/jwg_eco2/src/tb/jwg_bench_pkg.sv",
      "build/jwg_eco2/src/tb/jwg_tb.sv"
    ],
    "inc": [],
    "defines": {
      "JWG_TOP": "jwg",
      "JWG_SOURCES": "3"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=sat_clip,reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_random +seed=7",
      "+test=reset_sweep",
      "+test=epoch,arm_at_epoch",
      "+test=access",
      "+test=codemem",
      "+test=stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/jwg_eco2/src/model/jwg_model_pkg.sv",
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
