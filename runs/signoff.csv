name,figure,value
harstad_skd,bench_select_latency,11
harstad_skd,bench_skip_cost,1.023
harstad_skd,bench_sparse_cycles,12.7
harstad_skd,bench_sparse_mid_cycles,14.05
harstad_skd,bench_take_lost_cycles,0
harstad_skd,bench_take_rate,0.992
harstad_skd,cell_area_um2,9406.97
harstad_skd,core_area_um2,43221.1
harstad_skd,die_area_um2,45088.1
harstad_skd,excepted_endpoints,8
harstad_skd,exceptions,6
harstad_skd,hold_slack_ns,0.005236
harstad_skd,max_delays_ns,0.588
harstad_skd,period_ns,1.176
harstad_skd,power_mw,34.5214
harstad_skd,setup_slack_ns,0.030705
harstad_skd,synth_cells,65546
harstad_skd,timed_endpoints,40782
harstad_skd,wire_length_um,614218
harstad_skd_b,bench_select_latency,11
harstad_skd_b,bench_skip_cost,1.023
harstad_skd_b,bench_sparse_cycles,12.7
harstad_skd_b,bench_sparse_mid_cycles,14.05
harstad_skd_b,bench_take_lost_cycles,0
harstad_skd_b,bench_take_rate,0.992
harstad_skd_b,cell_area_um2,9274.63
harstad_skd_b,core_area_um2,37697.2
harstad_skd_b,die_area_um2,39473.8
harstad_skd_b,excepted_endpoints,8
harstad_skd_b,exceptions,6
harstad_skd_b,hold_slack_ns,0.005381
harstad_skd_b,max_delays_ns,0.588
harstad_skd_b,period_ns,1.176
harstad_skd_b,power_mw,33.962
harstad_skd_b,setup_slack_ns,0.030343
harstad_skd_b,synth_cells,60735
harstad_skd_b,timed_endpoints,40782
harstad_skd_b,wire_length_um,596107
