name,figure,value
ace,bench_power_from_ns,9300
ace,bench_power_to_ns,291311
ace,bench_result_latency,22
ace,bench_row_cycles,512
ace,cell_area_um2,1.52855e+06
ace,core_area_um2,5.53229e+06
ace,die_area_um2,5.63482e+06
ace,excepted_endpoints,5548
ace,exceptions,20
ace,hold_slack_ns,0.009022
ace,max_delays_ns,8
ace,period_ns,8.695
ace,power_mw,48.8707
ace,setup_slack_ns,-1.00757
ace,synth_cells,136585
ace,timed_endpoints,48962
ace,wire_length_um,6.1444e+06
ace_eco1,bench_power_from_ns,9300
ace_eco1,bench_power_to_ns,291311
ace_eco1,bench_result_latency,22
ace_eco1,bench_row_cycles,512
ace_eco1,cell_area_um2,1.52917e+06
ace_eco1,core_area_um2,5.53229e+06
ace_eco1,die_area_um2,5.63482e+06
ace_eco1,eco_cells_changed,95
ace_eco1,excepted_endpoints,5548
ace_eco1,exceptions,20
ace_eco1,hold_slack_ns,0.009022
ace_eco1,max_delays_ns,8
ace_eco1,period_ns,8.695
ace_eco1,power_mw,48.8828
ace_eco1,setup_slack_ns,-1.00757
ace_eco1,synth_cells,136281
ace_eco1,timed_endpoints,48962
ace_eco1,wire_length_um,6.16814e+06
ace_eco2,bench_power_from_ns,9300
ace_eco2,bench_power_to_ns,291311
ace_eco2,bench_result_latency,22
ace_eco2,bench_row_cycles,512
ace_eco2,cell_area_um2,1.53042e+06
ace_eco2,core_area_um2,5.53229e+06
ace_eco2,die_area_um2,5.63482e+06
ace_eco2,eco_cells_changed,80
ace_eco2,excepted_endpoints,5548
ace_eco2,exceptions,20
ace_eco2,hold_slack_ns,0.008358
ace_eco2,max_delays_ns,8
ace_eco2,period_ns,8.695
ace_eco2,power_mw,48.8929
ace_eco2,setup_slack_ns,-1.00757
ace_eco2,synth_cells,138179
ace_eco2,timed_endpoints,49052
ace_eco2,wire_length_um,6.15874e+06
