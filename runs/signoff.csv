name,figure,value
match_engine,bench_cycles,132493
match_engine,bench_pairs_per_cycle,7.91
match_engine,cell_area_um2,3893.12
match_engine,core_area_um2,99231.5
match_engine,die_area_um2,102876
match_engine,excepted_endpoints,956
match_engine,exceptions,16
match_engine,hold_slack_ns,0.005081
match_engine,max_delays_ns,11.111
match_engine,period_ns,1.111
match_engine,power_mw,140.382
match_engine,setup_slack_ns,0.014395
match_engine,synth_cells,23990
match_engine,timed_endpoints,26221
match_engine,wire_length_um,465969
match_tile,bench_cycles,132493
match_tile,bench_pairs_per_cycle,7.91
match_tile,cell_area_um2,3192.01
match_tile,core_area_um2,5257.84
match_tile,die_area_um2,5594.81
match_tile,excepted_endpoints,0
match_tile,exceptions,2
match_tile,hold_slack_ns,0.001274
match_tile,period_ns,1.111
match_tile,power_mw,10.4151
match_tile,setup_slack_ns,0.018531
match_tile,synth_cells,21863
match_tile,timed_endpoints,9528
match_tile,wire_length_um,98322.5
