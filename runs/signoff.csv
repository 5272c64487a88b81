name,figure,value
meersburg_se,bench_latency_cycles,36
meersburg_se,bench_pass_cycles,1856
meersburg_se,bench_ramp_cycles,4014
meersburg_se,cell_area_um2,1.02255e+06
meersburg_se,core_area_um2,2.93388e+06
meersburg_se,die_area_um2,2.96326e+06
meersburg_se,excepted_endpoints,5630
meersburg_se,exceptions,11
meersburg_se,hold_slack_ns,0.04858
meersburg_se,max_delays_ns,8.68
meersburg_se,period_ns,8.68
meersburg_se,power_mw,4.46261
meersburg_se,setup_slack_ns,0.387669
meersburg_se,synth_cells,49335
meersburg_se,timed_endpoints,44781
meersburg_se,wire_length_um,3.10867e+06
meersburg_se_eco1,bench_latency_cycles,36
meersburg_se_eco1,bench_pass_cycles,1856
meersburg_se_eco1,bench_ramp_cycles,4014
meersburg_se_eco1,cell_area_um2,1.02287e+06
meersburg_se_eco1,core_area_um2,2.93388e+06
meersburg_se_eco1,die_area_um2,2.96326e+06
meersburg_se_eco1,excepted_endpoints,5630
meersburg_se_eco1,exceptions,11
meersburg_se_eco1,hold_slack_ns,0.048394
meersburg_se_eco1,max_delays_ns,8.68
meersburg_se_eco1,period_ns,8.68
meersburg_se_eco1,power_mw,4.4633
meersburg_se_eco1,setup_slack_ns,0.386901
meersburg_se_eco1,synth_cells,49735
meersburg_se_eco1,timed_endpoints,44781
meersburg_se_eco1,wire_length_um,3.11036e+06
