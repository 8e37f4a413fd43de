name,figure,value
prx_part,bench_cm_latency_cycles,6
prx_part,bench_idle_end_ns,11622
prx_part,bench_sample_cycles,256
prx_part,cell_area_um2,350148
prx_part,core_area_um2,1.15706e+06
prx_part,die_area_um2,1.17034e+06
prx_part,excepted_endpoints,13971
prx_part,exceptions,11
prx_part,hold_slack_ns,0.060493
prx_part,max_delays_ns,7.512
prx_part,period_ns,7.512
prx_part,power_mw,29.9782
prx_part,setup_slack_ns,1.12861
prx_part,synth_cells,15634
prx_part,timed_endpoints,23056
prx_part,wire_length_um,931743
prx_top,bench_cm_latency_cycles,6
prx_top,bench_idle_end_ns,11622
prx_top,bench_sample_cycles,256
prx_top,cell_area_um2,318226
prx_top,core_area_um2,6.44359e+06
prx_top,die_area_um2,6.48389e+06
prx_top,excepted_endpoints,12372
prx_top,exceptions,44
prx_top,hold_slack_ns,0.05038
prx_top,max_delays_ns,7.512
prx_top,period_ns,7.512
prx_top,power_mw,140.92
prx_top,setup_slack_ns,0.853162
prx_top,synth_cells,12542
prx_top,timed_endpoints,23176
prx_top,wire_length_um,1.57559e+06
