name,figure,value
ace,bench_power_from_ns,9300
ace,bench_power_to_ns,291381
ace,bench_result_latency,10
ace,bench_row_cycles,512
ace,cell_area_um2,1.44918e+06
ace,core_area_um2,5.53229e+06
ace,die_area_um2,5.63482e+06
ace,excepted_endpoints,9856
ace,exceptions,20
ace,hold_slack_ns,0.001624
ace,max_delays_ns,8
ace,period_ns,8.695
ace,power_mw,38.6165
ace,setup_slack_ns,0.047645
ace,synth_cells,137394
ace,timed_endpoints,51262
ace,wire_length_um,6.08188e+06
ace_eco1,bench_power_from_ns,9300
ace_eco1,bench_power_to_ns,291311
ace_eco1,bench_result_latency,22
ace_eco1,bench_row_cycles,512
ace_eco1,cell_area_um2,1.48793e+06
ace_eco1,core_area_um2,5.53229e+06
ace_eco1,die_area_um2,5.63482e+06
ace_eco1,eco_cells_changed,76
ace_eco1,excepted_endpoints,5632
ace_eco1,exceptions,20
ace_eco1,hold_slack_ns,0.007019
ace_eco1,max_delays_ns,8
ace_eco1,period_ns,8.695
ace_eco1,power_mw,44.3595
ace_eco1,setup_slack_ns,0.052268
ace_eco1,synth_cells,139459
ace_eco1,timed_endpoints,49957
ace_eco1,wire_length_um,6.22966e+06
ace_eco2,bench_power_from_ns,9300
ace_eco2,bench_power_to_ns,291381
ace_eco2,bench_result_latency,10
ace_eco2,bench_row_cycles,512
ace_eco2,cell_area_um2,1.46235e+06
ace_eco2,core_area_um2,5.53229e+06
ace_eco2,die_area_um2,5.63482e+06
ace_eco2,eco_cells_changed,77
ace_eco2,excepted_endpoints,9844
ace_eco2,exceptions,20
ace_eco2,hold_slack_ns,0.011846
ace_eco2,max_delays_ns,8
ace_eco2,period_ns,8.695
ace_eco2,power_mw,38.5302
ace_eco2,setup_slack_ns,-0.262856
ace_eco2,synth_cells,138119
ace_eco2,timed_endpoints,51358
ace_eco2,wire_length_um,5.949e+06
