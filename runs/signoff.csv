name,figure,value
rfs,bench_cycles,12524
rfs,bench_hit_latency_cycles,12
rfs,bench_hit_lines_per_kcycle,1000
rfs,bench_miss_end_ns,15656
rfs,bench_miss_pieces_per_kcycle,200
rfs,bench_miss_start_ns,11013
rfs,bench_unit21_lines_per_kcycle,1000
rfs,bench_zquad_lines_per_kcycle,1000
rfs,cell_area_um2,15715.4
rfs,core_area_um2,35777.6
rfs,die_area_um2,37464.2
rfs,excepted_endpoints,59718
rfs,exceptions,18
rfs,hold_slack_ns,0.012024
rfs,max_delays_ns,11.25
rfs,period_ns,1.25
rfs,power_mw,103.673
rfs,setup_slack_ns,0.009075
rfs,synth_cells,97717
rfs,timed_endpoints,97580
rfs,wire_length_um,773010
rfs_eco1,bench_cycles,12873
rfs_eco1,bench_hit_latency_cycles,12
rfs_eco1,bench_hit_lines_per_kcycle,1000
rfs_eco1,bench_miss_end_ns,16092
rfs_eco1,bench_miss_start_ns,11211
rfs_eco1,bench_unit21_lines_per_kcycle,1000
rfs_eco1,bench_zquad_lines_per_kcycle,1000
rfs_eco1,cell_area_um2,15386.5
rfs_eco1,core_area_um2,35777.6
rfs_eco1,die_area_um2,37464.2
rfs_eco1,excepted_endpoints,58662
rfs_eco1,exceptions,18
rfs_eco1,hold_slack_ns,0.005716
rfs_eco1,max_delays_ns,11.25
rfs_eco1,period_ns,1.25
rfs_eco1,power_mw,103.331
rfs_eco1,setup_slack_ns,0.010947
rfs_eco1,synth_cells,96290
rfs_eco1,timed_endpoints,95918
rfs_eco1,wire_length_um,763242
