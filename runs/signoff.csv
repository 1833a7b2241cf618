name,figure,value
rtu,bench_candidate_cycles,128
rtu,bench_latency_cycles,15
rtu,cell_area_um2,7892.14
rtu,core_area_um2,23830
rtu,die_area_um2,24520.1
rtu,excepted_endpoints,11590
rtu,exceptions,21
rtu,hold_slack_ns,0.011408
rtu,max_delays_ns,0.889
rtu,period_ns,0.889
rtu,power_mw,51.6658
rtu,setup_slack_ns,-0.038306
rtu,synth_cells,47305
rtu,timed_endpoints,30999
rtu,wire_length_um,524998
