name,figure,value
dfa_cluster,bench_bytes_per_cycle,10.11
dfa_cluster,bench_cycles_per_packet,152
dfa_cluster,bench_step_cycles,1
dfa_cluster,bench_verdict_cycles,6
dfa_cluster,cell_area_um2,3774.09
dfa_cluster,core_area_um2,16566.4
dfa_cluster,die_area_um2,16870.5
dfa_cluster,excepted_endpoints,304
dfa_cluster,exceptions,12
dfa_cluster,hold_slack_ns,0.002446
dfa_cluster,max_delays_ns,11
dfa_cluster,period_ns,1
dfa_cluster,power_mw,66.7032
dfa_cluster,setup_slack_ns,0.107032
dfa_cluster,synth_cells,19987
dfa_cluster,timed_endpoints,23208
dfa_cluster,wire_length_um,182722
dfa_engine,bench_bytes_per_cycle,10.11
dfa_engine,bench_cycles_per_packet,152
dfa_engine,bench_step_cycles,1
dfa_engine,bench_verdict_cycles,6
dfa_engine,cell_area_um2,3377.65
dfa_engine,core_area_um2,94763.7
dfa_engine,die_area_um2,95554.4
dfa_engine,excepted_endpoints,112
dfa_engine,exceptions,14
dfa_engine,hold_slack_ns,0.005137
dfa_engine,max_delays_ns,11
dfa_engine,period_ns,1
dfa_engine,power_mw,318.645
dfa_engine,setup_slack_ns,0.025818
dfa_engine,synth_cells,17711
dfa_engine,timed_endpoints,18786
dfa_engine,wire_length_um,419004
