name,figure,value
diaspore_nlc,bench_latency_cycles,1331
diaspore_nlc,bench_profile_cycles,1024
diaspore_nlc,bench_traffic_end_ns,533207
diaspore_nlc,bench_traffic_start_ns,325783
diaspore_nlc,cell_area_um2,459229
diaspore_nlc,core_area_um2,3.51235e+06
diaspore_nlc,die_area_um2,3.65884e+06
diaspore_nlc,excepted_endpoints,8730
diaspore_nlc,exceptions,16
diaspore_nlc,hold_slack_ns,0.058982
diaspore_nlc,max_delays_ns,13.333
diaspore_nlc,period_ns,13.333
diaspore_nlc,power_mw,106.562
diaspore_nlc,setup_slack_ns,-0.088494
diaspore_nlc,synth_cells,52950
diaspore_nlc,timed_endpoints,24871
diaspore_nlc,wire_length_um,2.97065e+06
