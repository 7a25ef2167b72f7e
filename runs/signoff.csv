name,figure,value
brg,bench_drain_cycles,25627
brg,cell_area_um2,7417.44
brg,core_area_um2,56043.2
brg,die_area_um2,58236
brg,excepted_endpoints,284
brg,exceptions,29
brg,hold_slack_ns,0.008857
brg,max_delays_ns,37.368
brg,period_ns,0.9
brg,power_mw,70.7071
brg,setup_slack_ns,0.004308
brg,synth_cells,37216
brg,timed_endpoints,45370
brg,wire_length_um,416413
brg_eco1,bench_drain_cycles,25627
brg_eco1,cell_area_um2,7093.29
brg_eco1,core_area_um2,56043.2
brg_eco1,die_area_um2,58236
brg_eco1,excepted_endpoints,284
brg_eco1,exceptions,29
brg_eco1,hold_slack_ns,0.010048
brg_eco1,max_delays_ns,37.368
brg_eco1,period_ns,0.9
brg_eco1,power_mw,70.6682
brg_eco1,setup_slack_ns,0.059825
brg_eco1,synth_cells,35076
brg_eco1,timed_endpoints,45342
brg_eco1,wire_length_um,417207
brg_eco2,bench_drain_cycles,25627
brg_eco2,cell_area_um2,7241.05
brg_eco2,core_area_um2,56043.2
brg_eco2,die_area_um2,58236
brg_eco2,excepted_endpoints,284
brg_eco2,exceptions,29
brg_eco2,hold_slack_ns,0.009812
brg_eco2,max_delays_ns,37.368
brg_eco2,period_ns,0.9
brg_eco2,power_mw,70.5731
brg_eco2,setup_slack_ns,0.128905
brg_eco2,synth_cells,35087
brg_eco2,timed_endpoints,45346
brg_eco2,wire_length_um,421001
