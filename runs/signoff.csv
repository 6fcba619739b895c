name,figure,value
olenek_rf,bench_burst_end_ns,11528
olenek_rf,bench_burst_start_ns,4134
olenek_rf,bench_cycles_per_event,32
olenek_rf,bench_latency_max_cycles,64
olenek_rf,bench_latency_min_cycles,64
olenek_rf,bench_mbist_macros_passed,16
olenek_rf,cell_area_um2,1.65965e+06
olenek_rf,core_area_um2,5.04245e+06
olenek_rf,die_area_um2,5.1423e+06
olenek_rf,excepted_endpoints,1164
olenek_rf,exceptions,18
olenek_rf,hold_slack_ns,0.063444
olenek_rf,max_delays_ns,6.25
olenek_rf,period_ns,6.25
olenek_rf,power_mw,126.411
olenek_rf,setup_slack_ns,0.352231
olenek_rf,synth_cells,57494
olenek_rf,timed_endpoints,119245
olenek_rf,wire_length_um,6.20575e+06
olenek_rf_narrow,bench_burst_end_ns,11528
olenek_rf_narrow,bench_burst_start_ns,4134
olenek_rf_narrow,bench_cycles_per_event,32
olenek_rf_narrow,bench_latency_max_cycles,64
olenek_rf_narrow,bench_latency_min_cycles,64
olenek_rf_narrow,bench_mbist_macros_passed,16
olenek_rf_narrow,cell_area_um2,1.64676e+06
olenek_rf_narrow,core_area_um2,5.04439e+06
olenek_rf_narrow,die_area_um2,5.14202e+06
olenek_rf_narrow,excepted_endpoints,1164
olenek_rf_narrow,exceptions,18
olenek_rf_narrow,hold_slack_ns,0.058384
olenek_rf_narrow,max_delays_ns,6.25
olenek_rf_narrow,period_ns,6.25
olenek_rf_narrow,power_mw,124.96
olenek_rf_narrow,setup_slack_ns,0.136244
olenek_rf_narrow,synth_cells,57494
olenek_rf_narrow,timed_endpoints,119145
olenek_rf_narrow,wire_length_um,6.04394e+06
