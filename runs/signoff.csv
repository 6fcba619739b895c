name,figure,value
olenek_rf,bench_burst_end_ns,11228
olenek_rf,bench_burst_start_ns,3834
olenek_rf,bench_cycles_per_event,32
olenek_rf,bench_latency_max_cycles,64
olenek_rf,bench_latency_min_cycles,64
olenek_rf,bench_mbist_macros_passed,16
olenek_rf,cell_area_um2,1.66346e+06
olenek_rf,core_area_um2,5.04245e+06
olenek_rf,die_area_um2,5.1423e+06
olenek_rf,excepted_endpoints,1162
olenek_rf,exceptions,18
olenek_rf,hold_slack_ns,0.085293
olenek_rf,max_delays_ns,6.25
olenek_rf,period_ns,6.25
olenek_rf,power_mw,127.082
olenek_rf,setup_slack_ns,0.217388
olenek_rf,synth_cells,56752
olenek_rf,timed_endpoints,119364
olenek_rf,wire_length_um,6.34273e+06
