name,figure,value
ace,bench_power_from_ns,9300
ace,bench_power_to_ns,291311
ace,bench_result_latency,22
ace,bench_row_cycles,512
ace,cell_area_um2,1.53215e+06
ace,core_area_um2,5.53229e+06
ace,die_area_um2,5.63482e+06
ace,excepted_endpoints,5548
ace,exceptions,20
ace,hold_slack_ns,0.027131
ace,max_delays_ns,8
ace,period_ns,8.695
ace,power_mw,48.8742
ace,setup_slack_ns,-0.038212
ace,synth_cells,136585
ace,timed_endpoints,48962
ace,wire_length_um,6.14481e+06
