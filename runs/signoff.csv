name,figure,value
rtu,bench_candidate_cycles,128
rtu,bench_latency_cycles,15
rtu,cell_area_um2,7920.09
rtu,core_area_um2,23830
rtu,die_area_um2,24520.1
rtu,excepted_endpoints,11590
rtu,exceptions,21
rtu,hold_slack_ns,0.009967
rtu,max_delays_ns,0.889
rtu,period_ns,0.889
rtu,power_mw,51.7961
rtu,setup_slack_ns,-0.021755
rtu,synth_cells,47305
rtu,timed_endpoints,30999
rtu,wire_length_um,517650
