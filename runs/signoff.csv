name,figure,value
canberra_fs,bench_command_burst_per_cycle,1
canberra_fs,bench_command_rate,0.0079
canberra_fs,bench_cycles,3993
canberra_fs,bench_fill_gbps,28.803
canberra_fs,bench_interleaved_fill_gbps,23.028
canberra_fs,cell_area_um2,14735.8
canberra_fs,core_area_um2,51614.5
canberra_fs,die_area_um2,53719.9
canberra_fs,excepted_endpoints,27376
canberra_fs,exceptions,33
canberra_fs,hold_slack_ns,0.006531
canberra_fs,max_delays_ns,8.111
canberra_fs,period_ns,1.111
canberra_fs,power_mw,115.585
canberra_fs,setup_slack_ns,0.007388
canberra_fs,synth_cells,101429
canberra_fs,timed_endpoints,100008
canberra_fs,wire_length_um,831075
