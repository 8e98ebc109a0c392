name,figure,value
ace,bench_power_from_ns,9300
ace,bench_power_to_ns,291311
ace,bench_result_latency,22
ace,bench_row_cycles,512
ace,cell_area_um2,1.51532e+06
ace,core_area_um2,5.53229e+06
ace,die_area_um2,5.63482e+06
ace,excepted_endpoints,5576
ace,exceptions,20
ace,hold_slack_ns,-0.022067
ace,max_delays_ns,8
ace,period_ns,8.695
ace,power_mw,45.0304
ace,setup_slack_ns,-0.556994
ace,synth_cells,124469
ace,timed_endpoints,48861
ace,wire_length_um,5.4529e+06
