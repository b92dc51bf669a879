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
