name,figure,value
pzu,bench_chain_latency_cycles,3
pzu,bench_cycles_per_line,20
pzu,bench_lookup_latency_cycles,3
pzu,cell_area_um2,8025.6
pzu,core_area_um2,22501
pzu,die_area_um2,23225
pzu,excepted_endpoints,0
pzu,exceptions,2
pzu,hold_slack_ns,0.000599
pzu,period_ns,0.888889
pzu,power_mw,43.7043
pzu,setup_slack_ns,0.011293
pzu,synth_cells,47701
pzu,timed_endpoints,40198
pzu,wire_length_um,541532
