name,figure,value
alu_tile,bench_headers_per_cycle,1
alu_tile,bench_latency_cycles,8
alu_tile,bench_traffic_end_ns,8749.49
alu_tile,bench_traffic_start_ns,7490.15
alu_tile,cell_area_um2,2424.7
alu_tile,core_area_um2,4477.15
alu_tile,die_area_um2,4789.75
alu_tile,excepted_endpoints,0
alu_tile,exceptions,1
alu_tile,hold_slack_ns,0.008032
alu_tile,period_ns,0.8333
alu_tile,power_mw,14.8108
alu_tile,setup_slack_ns,0.006488
alu_tile,synth_cells,17346
alu_tile,timed_endpoints,13207
alu_tile,wire_length_um,212869
alu_top,bench_headers_per_cycle,1
alu_top,bench_latency_cycles,8
alu_top,bench_traffic_end_ns,8749.49
alu_top,bench_traffic_start_ns,7490.15
alu_top,cell_area_um2,11910.3
alu_top,core_area_um2,146544
alu_top,die_area_um2,150000
alu_top,excepted_endpoints,20
alu_top,exceptions,8
alu_top,hold_slack_ns,-0.014933
alu_top,max_delays_ns,1.6633
alu_top,period_ns,0.8333
alu_top,power_mw,312.471
alu_top,setup_slack_ns,-0.092765
alu_top,synth_cells,42274
alu_top,timed_endpoints,164799
alu_top,wire_length_um,2.73803e+06
