name,figure,value
cfm_bank,bench_desc_per_kcycle,3058
cfm_bank,bench_hot_bank_desc_per_kcycle,492
cfm_bank,bench_latency_bank_spread,0
cfm_bank,bench_latency_uncontended_max,12
cfm_bank,cell_area_um2,2808.47
cfm_bank,core_area_um2,12839
cfm_bank,die_area_um2,13560.1
cfm_bank,excepted_endpoints,0
cfm_bank,exceptions,4
cfm_bank,hold_slack_ns,0.009875
cfm_bank,period_ns,0.889
cfm_bank,power_mw,23.2257
cfm_bank,setup_slack_ns,0.025253
cfm_bank,synth_cells,14029
cfm_bank,timed_endpoints,17356
cfm_bank,wire_length_um,151105
