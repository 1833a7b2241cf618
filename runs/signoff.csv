name,figure,value
rtu,bench_candidate_cycles,128
rtu,bench_latency_cycles,15
rtu,cell_area_um2,7887.63
rtu,core_area_um2,23830
rtu,die_area_um2,24520.1
rtu,excepted_endpoints,11600
rtu,exceptions,21
rtu,hold_slack_ns,0.008938
rtu,max_delays_ns,0.889
rtu,period_ns,0.889
rtu,power_mw,51.7824
rtu,setup_slack_ns,0.002053
rtu,synth_cells,47305
rtu,timed_endpoints,31024
rtu,wire_length_um,519220
rtu_1250,bench_candidate_cycles,128
rtu_1250,bench_latency_cycles,17
rtu_1250,cell_area_um2,8697.93
rtu_1250,core_area_um2,23830
rtu_1250,die_area_um2,24520.1
rtu_1250,excepted_endpoints,15405
rtu_1250,exceptions,21
rtu_1250,hold_slack_ns,0.001969
rtu_1250,max_delays_ns,0.8
rtu_1250,period_ns,0.8
rtu_1250,power_mw,62.5917
rtu_1250,setup_slack_ns,0.007824
rtu_1250,synth_cells,61804
rtu_1250,timed_endpoints,40524
rtu_1250,wire_length_um,542883
rtu_eco1,bench_candidate_cycles,128
rtu_eco1,bench_latency_cycles,15
rtu_eco1,cell_area_um2,7887.63
rtu_eco1,core_area_um2,23830
rtu_eco1,die_area_um2,24520.1
rtu_eco1,excepted_endpoints,11600
rtu_eco1,exceptions,21
rtu_eco1,hold_slack_ns,0.008938
rtu_eco1,max_delays_ns,0.889
rtu_eco1,period_ns,0.889
rtu_eco1,power_mw,51.7844
rtu_eco1,setup_slack_ns,0.002053
rtu_eco1,synth_cells,47312
rtu_eco1,timed_endpoints,31030
rtu_eco1,wire_length_um,519392
