jwg_sync.sv
jwg_reset_sync.sv
jwg_apb_reset_sync.sv
jwg_clock_gate.sv
jwg_bist_collar.sv
jwg_sram_code.sv
jwg_sram_sine.sv
jwg_sram_waypoint.sv
jwg_sram_delay.sv
jwg_nco.sv
jwg_sincos.sv
jwg_chip_gen.sv
jwg_pulse_gate.sv
jwg_modulator.sv
jwg_waypoint.sv
jwg_delay_line.sv
jwg_gain.sv
jwg_source.sv
jwg_noise_generator.sv
jwg_noise_fir.sv
jwg_noise.sv
jwg_code_mem.sv
jwg_summer.sv
jwg_bist.sv
jwg_global_regs.sv
jwg_regbus.sv
jwg_apb_bridge.sv
jwg.sv
