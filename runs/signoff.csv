name,figure,value
harstad_skd,bench_select_latency,11
harstad_skd,bench_skip_cost,1.023
harstad_skd,bench_sparse_cycles,12.7
harstad_skd,bench_sparse_mid_cycles,14.05
harstad_skd,bench_take_lost_cycles,0
harstad_skd,bench_take_rate,0.992
harstad_skd,cell_area_um2,9368.71
harstad_skd,core_area_um2,43162.7
harstad_skd,die_area_um2,45028.3
harstad_skd,excepted_endpoints,8
harstad_skd,exceptions,6
harstad_skd,hold_slack_ns,0.005363
harstad_skd,max_delays_ns,0.588
harstad_skd,period_ns,1.176
harstad_skd,power_mw,34.0461
harstad_skd,setup_slack_ns,0.030981
harstad_skd,synth_cells,65487
harstad_skd,timed_endpoints,40766
harstad_skd,wire_length_um,599013
harstad_skd_b,bench_select_latency,11
harstad_skd_b,bench_skip_cost,1.023
harstad_skd_b,bench_sparse_cycles,12.7
harstad_skd_b,bench_sparse_mid_cycles,14.05
harstad_skd_b,bench_take_lost_cycles,0
harstad_skd_b,bench_take_rate,0.992
harstad_skd_b,cell_area_um2,9306.36
harstad_skd_b,core_area_um2,37658.7
harstad_skd_b,die_area_um2,39434.1
harstad_skd_b,excepted_endpoints,8
harstad_skd_b,exceptions,6
harstad_skd_b,hold_slack_ns,0.00185
harstad_skd_b,max_delays_ns,0.588
harstad_skd_b,period_ns,1.176
harstad_skd_b,power_mw,33.6275
harstad_skd_b,setup_slack_ns,0.030016
harstad_skd_b,synth_cells,60615
harstad_skd_b,timed_endpoints,40766
harstad_skd_b,wire_length_um,596757
