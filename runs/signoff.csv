name,figure,value
canberra_fs,bench_command_burst_per_cycle,1
canberra_fs,bench_command_rate,0.0079
canberra_fs,bench_cycles,48993
canberra_fs,bench_fill_gbps,28.803
canberra_fs,bench_interleaved_fill_gbps,23.762
canberra_fs,bench_random_order_fill_gbps,28.803
canberra_fs,bench_waiters_in_order_fill_gbps,28.803
canberra_fs,bench_waiters_random_order_fill_gbps,28.803
canberra_fs,cell_area_um2,15157.9
canberra_fs,core_area_um2,51614.5
canberra_fs,die_area_um2,53719.9
canberra_fs,excepted_endpoints,28160
canberra_fs,exceptions,33
canberra_fs,hold_slack_ns,0.010391
canberra_fs,max_delays_ns,8.111
canberra_fs,period_ns,1.111
canberra_fs,power_mw,118.215
canberra_fs,setup_slack_ns,0.015241
canberra_fs,synth_cells,105581
canberra_fs,timed_endpoints,101394
canberra_fs,wire_length_um,856843
