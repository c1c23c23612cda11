name,figure,value
sldc_enc,bench_aggregate_bytes_per_kcycle,2101
sldc_enc,bench_cycles,6208
sldc_enc,bench_single_bytes_per_kcycle,1000
sldc_enc,bench_stall_others_bytes_per_kcycle,2027
sldc_enc,cell_area_um2,1.56797e+06
sldc_enc,core_area_um2,3.40906e+06
sldc_enc,die_area_um2,3.46663e+06
sldc_enc,excepted_endpoints,4188
sldc_enc,exceptions,20
sldc_enc,hold_slack_ns,0.048847
sldc_enc,max_delays_ns,47.5
sldc_enc,period_ns,7.5
sldc_enc,power_mw,110.235
sldc_enc,setup_slack_ns,0.426208
sldc_enc,synth_cells,121406
sldc_enc,timed_endpoints,52025
sldc_enc,wire_length_um,5.18516e+06
sldc_enc_eco,bench_aggregate_bytes_per_kcycle,2101
sldc_enc_eco,bench_cycles,6208
sldc_enc_eco,bench_single_bytes_per_kcycle,1000
sldc_enc_eco,bench_stall_others_bytes_per_kcycle,2027
sldc_enc_eco,cell_area_um2,1.57261e+06
sldc_enc_eco,core_area_um2,3.40906e+06
sldc_enc_eco,die_area_um2,3.46663e+06
sldc_enc_eco,excepted_endpoints,4188
sldc_enc_eco,exceptions,20
sldc_enc_eco,hold_slack_ns,0.077458
sldc_enc_eco,max_delays_ns,47.5
sldc_enc_eco,period_ns,7.5
sldc_enc_eco,power_mw,111.67
sldc_enc_eco,setup_slack_ns,0.185112
sldc_enc_eco,synth_cells,87046
sldc_enc_eco,timed_endpoints,52025
sldc_enc_eco,wire_length_um,5.20338e+06
