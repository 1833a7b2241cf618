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
