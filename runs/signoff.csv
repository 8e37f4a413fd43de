name,figure,value
prx_part,bench_cm_latency_cycles,6
prx_part,bench_idle_end_ns,11622
prx_part,bench_sample_cycles,256
prx_part,cell_area_um2,347850
prx_part,core_area_um2,1.14835e+06
prx_part,die_area_um2,1.16158e+06
prx_part,excepted_endpoints,13981
prx_part,exceptions,11
prx_part,hold_slack_ns,0.058832
prx_part,max_delays_ns,7.512
prx_part,period_ns,7.512
prx_part,power_mw,23.9086
prx_part,setup_slack_ns,1.35503
prx_part,synth_cells,15787
prx_part,timed_endpoints,23072
prx_part,wire_length_um,959834
prx_part_a147,bench_cm_latency_cycles,6
prx_part_a147,bench_idle_end_ns,11622
prx_part_a147,bench_sample_cycles,256
prx_part_a147,cell_area_um2,347850
prx_part_a147,core_area_um2,1.14835e+06
prx_part_a147,die_area_um2,1.16158e+06
prx_part_a147,excepted_endpoints,13981
prx_part_a147,exceptions,11
prx_part_a147,hold_slack_ns,0.058832
prx_part_a147,max_delays_ns,6.781
prx_part_a147,period_ns,6.781
prx_part_a147,power_mw,26.1246
prx_part_a147,setup_slack_ns,0.624031
prx_part_a147,synth_cells,15787
prx_part_a147,timed_endpoints,23072
prx_part_a147,wire_length_um,959834
prx_part_eco2,bench_cm_latency_cycles,6
prx_part_eco2,bench_idle_end_ns,11622
prx_part_eco2,bench_sample_cycles,256
prx_part_eco2,cell_area_um2,347850
prx_part_eco2,core_area_um2,1.14835e+06
prx_part_eco2,die_area_um2,1.16158e+06
prx_part_eco2,excepted_endpoints,13981
prx_part_eco2,exceptions,11
prx_part_eco2,hold_slack_ns,0.058807
prx_part_eco2,max_delays_ns,7.512
prx_part_eco2,period_ns,7.512
prx_part_eco2,power_mw,23.9175
prx_part_eco2,setup_slack_ns,1.3542
prx_part_eco2,synth_cells,15725
prx_part_eco2,timed_endpoints,23072
prx_part_eco2,wire_length_um,961048
prx_part_eco2_a147,bench_cm_latency_cycles,6
prx_part_eco2_a147,bench_idle_end_ns,11622
prx_part_eco2_a147,bench_sample_cycles,256
prx_part_eco2_a147,cell_area_um2,347850
prx_part_eco2_a147,core_area_um2,1.14835e+06
prx_part_eco2_a147,die_area_um2,1.16158e+06
prx_part_eco2_a147,excepted_endpoints,13981
prx_part_eco2_a147,exceptions,11
prx_part_eco2_a147,hold_slack_ns,0.058807
prx_part_eco2_a147,max_delays_ns,6.781
prx_part_eco2_a147,period_ns,6.781
prx_part_eco2_a147,power_mw,26.1344
prx_part_eco2_a147,setup_slack_ns,0.6232
prx_part_eco2_a147,synth_cells,15725
prx_part_eco2_a147,timed_endpoints,23072
prx_part_eco2_a147,wire_length_um,961048
prx_part_eco3,bench_cm_latency_cycles,6
prx_part_eco3,bench_idle_end_ns,11622
prx_part_eco3,bench_sample_cycles,256
prx_part_eco3,cell_area_um2,347850
prx_part_eco3,core_area_um2,1.14835e+06
prx_part_eco3,die_area_um2,1.16158e+06
prx_part_eco3,excepted_endpoints,13981
prx_part_eco3,exceptions,11
prx_part_eco3,hold_slack_ns,0.058807
prx_part_eco3,max_delays_ns,7.512
prx_part_eco3,period_ns,7.512
prx_part_eco3,power_mw,23.9175
prx_part_eco3,setup_slack_ns,1.3542
prx_part_eco3,synth_cells,15725
prx_part_eco3,timed_endpoints,23072
prx_part_eco3,wire_length_um,961048
prx_part_eco3_a147,bench_cm_latency_cycles,6
prx_part_eco3_a147,bench_idle_end_ns,11622
prx_part_eco3_a147,bench_sample_cycles,256
prx_part_eco3_a147,cell_area_um2,347850
prx_part_eco3_a147,core_area_um2,1.14835e+06
prx_part_eco3_a147,die_area_um2,1.16158e+06
prx_part_eco3_a147,excepted_endpoints,13981
prx_part_eco3_a147,exceptions,11
prx_part_eco3_a147,hold_slack_ns,0.058807
prx_part_eco3_a147,max_delays_ns,6.781
prx_part_eco3_a147,period_ns,6.781
prx_part_eco3_a147,power_mw,26.1344
prx_part_eco3_a147,setup_slack_ns,0.6232
prx_part_eco3_a147,synth_cells,15725
prx_part_eco3_a147,timed_endpoints,23072
prx_part_eco3_a147,wire_length_um,961048
prx_part_eco4,bench_cm_latency_cycles,6
prx_part_eco4,bench_idle_end_ns,11622
prx_part_eco4,bench_sample_cycles,256
prx_part_eco4,cell_area_um2,347850
prx_part_eco4,core_area_um2,1.14835e+06
prx_part_eco4,die_area_um2,1.16158e+06
prx_part_eco4,excepted_endpoints,13981
prx_part_eco4,exceptions,11
prx_part_eco4,hold_slack_ns,0.058807
prx_part_eco4,max_delays_ns,7.512
prx_part_eco4,period_ns,7.512
prx_part_eco4,power_mw,23.9175
prx_part_eco4,setup_slack_ns,1.3542
prx_part_eco4,synth_cells,15725
prx_part_eco4,timed_endpoints,23072
prx_part_eco4,wire_length_um,961048
prx_part_eco4_a147,bench_cm_latency_cycles,6
prx_part_eco4_a147,bench_idle_end_ns,11622
prx_part_eco4_a147,bench_sample_cycles,256
prx_part_eco4_a147,cell_area_um2,347850
prx_part_eco4_a147,core_area_um2,1.14835e+06
prx_part_eco4_a147,die_area_um2,1.16158e+06
prx_part_eco4_a147,excepted_endpoints,13981
prx_part_eco4_a147,exceptions,11
prx_part_eco4_a147,hold_slack_ns,0.058807
prx_part_eco4_a147,max_delays_ns,6.781
prx_part_eco4_a147,period_ns,6.781
prx_part_eco4_a147,power_mw,26.1344
prx_part_eco4_a147,setup_slack_ns,0.6232
prx_part_eco4_a147,synth_cells,15725
prx_part_eco4_a147,timed_endpoints,23072
prx_part_eco4_a147,wire_length_um,961048
prx_top,bench_cm_latency_cycles,6
prx_top,bench_idle_end_ns,11622
prx_top,bench_sample_cycles,256
prx_top,cell_area_um2,309979
prx_top,core_area_um2,6.40382e+06
prx_top,die_area_um2,6.44397e+06
prx_top,excepted_endpoints,12381
prx_top,exceptions,44
prx_top,hold_slack_ns,0.061275
prx_top,max_delays_ns,7.512
prx_top,period_ns,7.512
prx_top,power_mw,107.899
prx_top,setup_slack_ns,0.976472
prx_top,synth_cells,9713
prx_top,timed_endpoints,23289
prx_top,wire_length_um,1.51839e+06
prx_top_a147,bench_cm_latency_cycles,6
prx_top_a147,bench_idle_end_ns,11622
prx_top_a147,bench_sample_cycles,256
prx_top_a147,cell_area_um2,309979
prx_top_a147,core_area_um2,6.40382e+06
prx_top_a147,die_area_um2,6.44397e+06
prx_top_a147,excepted_endpoints,12381
prx_top_a147,exceptions,44
prx_top_a147,hold_slack_ns,0.061275
prx_top_a147,max_delays_ns,6.781
prx_top_a147,period_ns,6.781
prx_top_a147,power_mw,117.848
prx_top_a147,setup_slack_ns,0.458639
prx_top_a147,synth_cells,9713
prx_top_a147,timed_endpoints,23289
prx_top_a147,wire_length_um,1.51839e+06
prx_top_eco2,bench_cm_latency_cycles,6
prx_top_eco2,bench_idle_end_ns,11622
prx_top_eco2,bench_sample_cycles,256
prx_top_eco2,cell_area_um2,309979
prx_top_eco2,core_area_um2,6.40382e+06
prx_top_eco2,die_area_um2,6.44397e+06
prx_top_eco2,excepted_endpoints,12381
prx_top_eco2,exceptions,44
prx_top_eco2,hold_slack_ns,0.061275
prx_top_eco2,max_delays_ns,7.512
prx_top_eco2,period_ns,7.512
prx_top_eco2,power_mw,107.931
prx_top_eco2,setup_slack_ns,0.976366
prx_top_eco2,synth_cells,9713
prx_top_eco2,timed_endpoints,23289
prx_top_eco2,wire_length_um,1.51839e+06
prx_top_eco2_a147,bench_cm_latency_cycles,6
prx_top_eco2_a147,bench_idle_end_ns,11622
prx_top_eco2_a147,bench_sample_cycles,256
prx_top_eco2_a147,cell_area_um2,309979
prx_top_eco2_a147,core_area_um2,6.40382e+06
prx_top_eco2_a147,die_area_um2,6.44397e+06
prx_top_eco2_a147,excepted_endpoints,12381
prx_top_eco2_a147,exceptions,44
prx_top_eco2_a147,hold_slack_ns,0.061275
prx_top_eco2_a147,max_delays_ns,6.781
prx_top_eco2_a147,period_ns,6.781
prx_top_eco2_a147,power_mw,117.883
prx_top_eco2_a147,setup_slack_ns,0.458639
prx_top_eco2_a147,synth_cells,9713
prx_top_eco2_a147,timed_endpoints,23289
prx_top_eco2_a147,wire_length_um,1.51839e+06
prx_top_eco3,bench_cm_latency_cycles,6
prx_top_eco3,bench_idle_end_ns,11622
prx_top_eco3,bench_sample_cycles,256
prx_top_eco3,cell_area_um2,307318
prx_top_eco3,core_area_um2,6.40382e+06
prx_top_eco3,die_area_um2,6.44397e+06
prx_top_eco3,excepted_endpoints,12388
prx_top_eco3,exceptions,44
prx_top_eco3,hold_slack_ns,0.075936
prx_top_eco3,max_delays_ns,7.512
prx_top_eco3,period_ns,7.512
prx_top_eco3,power_mw,107.681
prx_top_eco3,setup_slack_ns,0.683199
prx_top_eco3,synth_cells,9716
prx_top_eco3,timed_endpoints,23301
prx_top_eco3,wire_length_um,1.4934e+06
prx_top_eco3_a147,bench_cm_latency_cycles,6
prx_top_eco3_a147,bench_idle_end_ns,11622
prx_top_eco3_a147,bench_sample_cycles,256
prx_top_eco3_a147,cell_area_um2,307318
prx_top_eco3_a147,core_area_um2,6.40382e+06
prx_top_eco3_a147,die_area_um2,6.44397e+06
prx_top_eco3_a147,excepted_endpoints,12388
prx_top_eco3_a147,exceptions,44
prx_top_eco3_a147,hold_slack_ns,0.075936
prx_top_eco3_a147,max_delays_ns,6.781
prx_top_eco3_a147,period_ns,6.781
prx_top_eco3_a147,power_mw,117.605
prx_top_eco3_a147,setup_slack_ns,0.3177
prx_top_eco3_a147,synth_cells,9716
prx_top_eco3_a147,timed_endpoints,23301
prx_top_eco3_a147,wire_length_um,1.4934e+06
prx_top_eco4,bench_cm_latency_cycles,6
prx_top_eco4,bench_idle_end_ns,11622
prx_top_eco4,bench_sample_cycles,256
prx_top_eco4,cell_area_um2,307318
prx_top_eco4,core_area_um2,6.40382e+06
prx_top_eco4,die_area_um2,6.44397e+06
prx_top_eco4,excepted_endpoints,12388
prx_top_eco4,exceptions,44
prx_top_eco4,hold_slack_ns,0.075356
prx_top_eco4,max_delays_ns,7.512
prx_top_eco4,period_ns,7.512
prx_top_eco4,power_mw,107.686
prx_top_eco4,setup_slack_ns,0.683199
prx_top_eco4,synth_cells,9721
prx_top_eco4,timed_endpoints,23301
prx_top_eco4,wire_length_um,1.49431e+06
prx_top_eco4_a147,bench_cm_latency_cycles,6
prx_top_eco4_a147,bench_idle_end_ns,11622
prx_top_eco4_a147,bench_sample_cycles,256
prx_top_eco4_a147,cell_area_um2,307318
prx_top_eco4_a147,core_area_um2,6.40382e+06
prx_top_eco4_a147,die_area_um2,6.44397e+06
prx_top_eco4_a147,excepted_endpoints,12388
prx_top_eco4_a147,exceptions,44
prx_top_eco4_a147,hold_slack_ns,0.075356
prx_top_eco4_a147,max_delays_ns,6.781
prx_top_eco4_a147,period_ns,6.781
prx_top_eco4_a147,power_mw,117.61
prx_top_eco4_a147,setup_slack_ns,0.3177
prx_top_eco4_a147,synth_cells,9721
prx_top_eco4_a147,timed_endpoints,23301
prx_top_eco4_a147,wire_length_um,1.49431e+06
