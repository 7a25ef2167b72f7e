name,figure,value
brg,bench_drain_cycles,25627
brg,cell_area_um2,7090.97
brg,core_area_um2,56043.2
brg,die_area_um2,58236
brg,excepted_endpoints,284
brg,exceptions,29
brg,hold_slack_ns,0.010048
brg,max_delays_ns,37.368
brg,period_ns,0.9
brg,power_mw,70.6609
brg,setup_slack_ns,0.086278
brg,synth_cells,35026
brg,timed_endpoints,45338
brg,wire_length_um,415649
