name,figure,value
pzu,bench_chain_latency_cycles,3
pzu,bench_cycles_per_line,20
pzu,bench_lookup_latency_cycles,3
pzu,cell_area_um2,8028.26
pzu,core_area_um2,22501
pzu,die_area_um2,23225
pzu,excepted_endpoints,0
pzu,exceptions,1
pzu,hold_slack_ns,0.000919
pzu,period_ns,0.888889
pzu,power_mw,43.9324
pzu,setup_slack_ns,0.069918
pzu,synth_cells,47855
pzu,timed_endpoints,49658
pzu,wire_length_um,548275
pzu_1g25,bench_chain_latency_cycles,3
pzu_1g25,bench_cycles_per_line,20
pzu_1g25,bench_lookup_latency_cycles,3
pzu_1g25,cell_area_um2,8028.26
pzu_1g25,core_area_um2,22501
pzu_1g25,die_area_um2,23225
pzu_1g25,excepted_endpoints,0
pzu_1g25,exceptions,1
pzu_1g25,hold_slack_ns,0.000919
pzu_1g25,period_ns,0.8
pzu_1g25,power_mw,48.6476
pzu_1g25,setup_slack_ns,0.022897
pzu_1g25,synth_cells,47855
pzu_1g25,timed_endpoints,49658
pzu_1g25,wire_length_um,548275
pzu_k256,bench_chain_latency_cycles,3
pzu_k256,bench_cycles_per_line,20
pzu_k256,bench_lookup_latency_cycles,3
pzu_k256,cell_area_um2,8178.83
pzu_k256,core_area_um2,25797.8
pzu_k256,die_area_um2,26572.4
pzu_k256,excepted_endpoints,0
pzu_k256,exceptions,1
pzu_k256,hold_slack_ns,0.000759
pzu_k256,period_ns,0.8
pzu_k256,power_mw,59.4629
pzu_k256,setup_slack_ns,0.029196
pzu_k256,synth_cells,48370
pzu_k256,timed_endpoints,50499
pzu_k256,wire_length_um,576682
pzu_narrow,bench_chain_latency_cycles,3
pzu_narrow,bench_cycles_per_line,20
pzu_narrow,bench_lookup_latency_cycles,3
pzu_narrow,cell_area_um2,8028.4
pzu_narrow,core_area_um2,22427.5
pzu_narrow,die_area_um2,23097.6
pzu_narrow,excepted_endpoints,0
pzu_narrow,exceptions,1
pzu_narrow,hold_slack_ns,0.001487
pzu_narrow,period_ns,0.8
pzu_narrow,power_mw,48.5348
pzu_narrow,setup_slack_ns,0.012125
pzu_narrow,synth_cells,47855
pzu_narrow,timed_endpoints,49787
pzu_narrow,wire_length_um,523946
