name,figure,value
sldc_enc,bench_aggregate_bytes_per_kcycle,2101
sldc_enc,bench_cycles,6208
sldc_enc,bench_single_bytes_per_kcycle,1000
sldc_enc,bench_stall_others_bytes_per_kcycle,2027
sldc_enc,cell_area_um2,1.57923e+06
sldc_enc,core_area_um2,3.40906e+06
sldc_enc,die_area_um2,3.46663e+06
sldc_enc,excepted_endpoints,4202
sldc_enc,exceptions,20
sldc_enc,hold_slack_ns,-0.076273
sldc_enc,max_delays_ns,47.5
sldc_enc,period_ns,7.5
sldc_enc,power_mw,114.47
sldc_enc,setup_slack_ns,-1.93822
sldc_enc,synth_cells,121908
sldc_enc,timed_endpoints,52052
sldc_enc,wire_length_um,5.63585e+06
