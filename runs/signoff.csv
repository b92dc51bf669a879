name,figure,value
jwg,bench_bist_cycles,20865
jwg,bench_cycles,24975
jwg,bench_dac_samples_per_kcycle,1000
jwg,bench_sat_latency_cycles,6
jwg,bench_virus_end_ns,210781
jwg,bench_virus_start_ns,186953
jwg,cell_area_um2,1.06198e+06
jwg,core_area_um2,3.65622e+06
jwg,die_area_um2,3.81125e+06
jwg,excepted_endpoints,356
jwg,exceptions,11
jwg,hold_slack_ns,0.099794
jwg,max_delays_ns,8.5
jwg,period_ns,8.51
jwg,power_mw,140.173
jwg,setup_slack_ns,0.620757
jwg,synth_cells,53528
jwg,timed_endpoints,32046
jwg,wire_length_um,3.98481e+06
jwg4,bench_bist_cycles,20540
jwg4,bench_cycles,31998
jwg4,bench_dac_samples_per_kcycle,1000
jwg4,bench_sat_latency_cycles,6
jwg4,bench_virus_end_ns,270368
jwg4,bench_virus_start_ns,246540
jwg4,cell_area_um2,1.30596e+06
jwg4,core_area_um2,4.64385e+06
jwg4,die_area_um2,4.82765e+06
jwg4,excepted_endpoints,356
jwg4,exceptions,11
jwg4,hold_slack_ns,0.100359
jwg4,max_delays_ns,8.5
jwg4,period_ns,8.51
jwg4,power_mw,178.187
jwg4,setup_slack_ns,0.901836
jwg4,synth_cells,65052
jwg4,timed_endpoints,39824
jwg4,wire_length_um,4.80686e+06
jwg4_eco1,bench_bist_cycles,20540
jwg4_eco1,bench_cycles,32017
jwg4_eco1,bench_dac_samples_per_kcycle,1000
jwg4_eco1,bench_sat_latency_cycles,6
jwg4_eco1,bench_virus_end_ns,270368
jwg4_eco1,bench_virus_start_ns,246540
jwg4_eco1,cell_area_um2,1.30672e+06
jwg4_eco1,core_area_um2,4.64385e+06
jwg4_eco1,die_area_um2,4.82765e+06
jwg4_eco1,excepted_endpoints,356
jwg4_eco1,exceptions,11
jwg4_eco1,hold_slack_ns,0.098319
jwg4_eco1,max_delays_ns,8.5
jwg4_eco1,period_ns,8.51
jwg4_eco1,power_mw,178.294
jwg4_eco1,setup_slack_ns,0.893138
jwg4_eco1,synth_cells,64861
jwg4_eco1,timed_endpoints,39833
jwg4_eco1,wire_length_um,4.81861e+06
jwg4_eco2,bench_bist_cycles,20540
jwg4_eco2,bench_cycles,32017
jwg4_eco2,bench_dac_samples_per_kcycle,1000
jwg4_eco2,bench_sat_latency_cycles,6
jwg4_eco2,bench_virus_end_ns,270368
jwg4_eco2,bench_virus_start_ns,246540
jwg4_eco2,cell_area_um2,1.30674e+06
jwg4_eco2,core_area_um2,4.64385e+06
jwg4_eco2,die_area_um2,4.82765e+06
jwg4_eco2,excepted_endpoints,356
jwg4_eco2,exceptions,11
jwg4_eco2,hold_slack_ns,0.098319
jwg4_eco2,max_delays_ns,8.5
jwg4_eco2,period_ns,8.51
jwg4_eco2,power_mw,178.299
jwg4_eco2,setup_slack_ns,0.886567
jwg4_eco2,synth_cells,65117
jwg4_eco2,timed_endpoints,39833
jwg4_eco2,wire_length_um,4.81869e+06
jwg_eco1,bench_bist_cycles,20865
jwg_eco1,bench_cycles,24997
jwg_eco1,bench_dac_samples_per_kcycle,1000
jwg_eco1,bench_sat_latency_cycles,6
jwg_eco1,bench_virus_end_ns,210781
jwg_eco1,bench_virus_start_ns,186953
jwg_eco1,cell_area_um2,1.06239e+06
jwg_eco1,core_area_um2,3.65622e+06
jwg_eco1,die_area_um2,3.81125e+06
jwg_eco1,excepted_endpoints,356
jwg_eco1,exceptions,11
jwg_eco1,hold_slack_ns,0.088991
jwg_eco1,max_delays_ns,8.5
jwg_eco1,period_ns,8.51
jwg_eco1,power_mw,140.222
jwg_eco1,setup_slack_ns,0.618262
jwg_eco1,synth_cells,53487
jwg_eco1,timed_endpoints,32055
jwg_eco1,wire_length_um,3.99006e+06
jwg_eco2,bench_bist_cycles,20865
jwg_eco2,bench_cycles,24997
jwg_eco2,bench_dac_samples_per_kcycle,1000
jwg_eco2,bench_sat_latency_cycles,6
jwg_eco2,bench_virus_end_ns,210781
jwg_eco2,bench_virus_start_ns,186953
jwg_eco2,cell_area_um2,1.06241e+06
jwg_eco2,core_area_um2,3.65622e+06
jwg_eco2,die_area_um2,3.81125e+06
jwg_eco2,excepted_endpoints,356
jwg_eco2,exceptions,11
jwg_eco2,hold_slack_ns,0.089006
jwg_eco2,max_delays_ns,8.5
jwg_eco2,period_ns,8.51
jwg_eco2,power_mw,140.229
jwg_eco2,setup_slack_ns,0.617971
jwg_eco2,synth_cells,53486
jwg_eco2,timed_endpoints,32055
jwg_eco2,wire_length_um,3.99031e+06
