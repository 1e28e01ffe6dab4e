name,figure,value
harstad_skd,bench_select_latency,1988
harstad_skd,bench_skip_cost,1.023
harstad_skd,bench_take_rate,0.992
harstad_skd,cell_area_um2,11496.9
harstad_skd,core_area_um2,46107.9
harstad_skd,die_area_um2,48035.5
harstad_skd,excepted_endpoints,8
harstad_skd,exceptions,6
harstad_skd,hold_slack_ns,0.009048
harstad_skd,max_delays_ns,0.588
harstad_skd,period_ns,1.176
harstad_skd,power_mw,61.7144
harstad_skd,setup_slack_ns,0.005175
harstad_skd,synth_cells,76825
harstad_skd,timed_endpoints,49172
harstad_skd,wire_length_um,686025
harstad_skd_b,bench_select_latency,1988
harstad_skd_b,bench_skip_cost,1.023
harstad_skd_b,bench_take_rate,0.992
harstad_skd_b,cell_area_um2,11351.4
harstad_skd_b,core_area_um2,40226.5
harstad_skd_b,die_area_um2,42061
harstad_skd_b,excepted_endpoints,8
harstad_skd_b,exceptions,6
harstad_skd_b,hold_slack_ns,0.005075
harstad_skd_b,max_delays_ns,0.588
harstad_skd_b,period_ns,1.176
harstad_skd_b,power_mw,61.5973
harstad_skd_b,setup_slack_ns,-0.007702
harstad_skd_b,synth_cells,70515
harstad_skd_b,timed_endpoints,49172
harstad_skd_b,wire_length_um,690846
