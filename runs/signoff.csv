name,figure,value
wadena_bpu_a,bench_blocks_per_cycle,1
wadena_bpu_a,bench_cycles,4000
wadena_bpu_a,bench_updates_per_cycle,1
wadena_bpu_a,bench_workload_end_ns,3915.45
wadena_bpu_a,bench_workload_start_ns,511.451
wadena_bpu_a,cell_area_um2,6383.4
wadena_bpu_a,core_area_um2,30149.3
wadena_bpu_a,die_area_um2,31706
wadena_bpu_a,excepted_endpoints,1096
wadena_bpu_a,exceptions,18
wadena_bpu_a,hold_slack_ns,0.003074
wadena_bpu_a,max_delays_ns,0.851
wadena_bpu_a,period_ns,0.851
wadena_bpu_a,power_mw,244.42
wadena_bpu_a,setup_slack_ns,0.036105
wadena_bpu_a,synth_cells,39253
wadena_bpu_a,timed_endpoints,32564
wadena_bpu_a,wire_length_um,522068
wadena_bpu_a_1175,bench_blocks_per_cycle,1
wadena_bpu_a_1175,bench_cycles,4000
wadena_bpu_a_1175,bench_updates_per_cycle,1
wadena_bpu_a_1175,bench_workload_end_ns,3915.45
wadena_bpu_a_1175,bench_workload_start_ns,511.451
wadena_bpu_a_1175,cell_area_um2,6545.62
wadena_bpu_a_1175,core_area_um2,30149.3
wadena_bpu_a_1175,die_area_um2,31706
wadena_bpu_a_1175,excepted_endpoints,1100
wadena_bpu_a_1175,exceptions,18
wadena_bpu_a_1175,hold_slack_ns,0.003916
wadena_bpu_a_1175,max_delays_ns,0.851
wadena_bpu_a_1175,period_ns,0.851
wadena_bpu_a_1175,power_mw,244.886
wadena_bpu_a_1175,setup_slack_ns,0.09433
wadena_bpu_a_1175,synth_cells,39590
wadena_bpu_a_1175,timed_endpoints,32568
wadena_bpu_a_1175,wire_length_um,528348
wadena_bpu_a_1250,bench_blocks_per_cycle,1
wadena_bpu_a_1250,bench_cycles,4000
wadena_bpu_a_1250,bench_updates_per_cycle,1
wadena_bpu_a_1250,bench_workload_end_ns,3680.8
wadena_bpu_a_1250,bench_workload_start_ns,480.8
wadena_bpu_a_1250,cell_area_um2,6545.62
wadena_bpu_a_1250,core_area_um2,30149.3
wadena_bpu_a_1250,die_area_um2,31706
wadena_bpu_a_1250,excepted_endpoints,1100
wadena_bpu_a_1250,exceptions,18
wadena_bpu_a_1250,hold_slack_ns,0.003916
wadena_bpu_a_1250,max_delays_ns,0.8
wadena_bpu_a_1250,period_ns,0.8
wadena_bpu_a_1250,power_mw,260.123
wadena_bpu_a_1250,setup_slack_ns,0.04333
wadena_bpu_a_1250,synth_cells,39590
wadena_bpu_a_1250,timed_endpoints,32568
wadena_bpu_a_1250,wire_length_um,528348
wadena_bpu_a_freeze,bench_blocks_per_cycle,1
wadena_bpu_a_freeze,bench_cycles,4000
wadena_bpu_a_freeze,bench_updates_per_cycle,1
wadena_bpu_a_freeze,bench_workload_end_ns,3915.45
wadena_bpu_a_freeze,bench_workload_start_ns,511.451
wadena_bpu_a_freeze,cell_area_um2,6384.65
wadena_bpu_a_freeze,core_area_um2,30149.3
wadena_bpu_a_freeze,die_area_um2,31706
wadena_bpu_a_freeze,excepted_endpoints,1100
wadena_bpu_a_freeze,exceptions,18
wadena_bpu_a_freeze,hold_slack_ns,0.003022
wadena_bpu_a_freeze,max_delays_ns,0.851
wadena_bpu_a_freeze,period_ns,0.851
wadena_bpu_a_freeze,power_mw,244.42
wadena_bpu_a_freeze,setup_slack_ns,0.036094
wadena_bpu_a_freeze,synth_cells,40064
wadena_bpu_a_freeze,timed_endpoints,32568
wadena_bpu_a_freeze,wire_length_um,522149
wadena_bpu_b,bench_blocks_per_cycle,1
wadena_bpu_b,bench_cycles,4000
wadena_bpu_b,bench_updates_per_cycle,1
wadena_bpu_b,bench_workload_end_ns,3915.45
wadena_bpu_b,bench_workload_start_ns,511.451
wadena_bpu_b,cell_area_um2,6396.84
wadena_bpu_b,core_area_um2,27891.2
wadena_bpu_b,die_area_um2,29380.7
wadena_bpu_b,excepted_endpoints,1096
wadena_bpu_b,exceptions,18
wadena_bpu_b,hold_slack_ns,0.004854
wadena_bpu_b,max_delays_ns,0.851
wadena_bpu_b,period_ns,0.851
wadena_bpu_b,power_mw,244.128
wadena_bpu_b,setup_slack_ns,0.034625
wadena_bpu_b,synth_cells,39253
wadena_bpu_b,timed_endpoints,32564
wadena_bpu_b,wire_length_um,528774
wadena_bpu_b_1175,bench_blocks_per_cycle,1
wadena_bpu_b_1175,bench_cycles,4000
wadena_bpu_b_1175,bench_updates_per_cycle,1
wadena_bpu_b_1175,bench_workload_end_ns,3915.45
wadena_bpu_b_1175,bench_workload_start_ns,511.451
wadena_bpu_b_1175,cell_area_um2,6432.73
wadena_bpu_b_1175,core_area_um2,27891.2
wadena_bpu_b_1175,die_area_um2,29380.7
wadena_bpu_b_1175,excepted_endpoints,1100
wadena_bpu_b_1175,exceptions,18
wadena_bpu_b_1175,hold_slack_ns,0.004463
wadena_bpu_b_1175,max_delays_ns,0.851
wadena_bpu_b_1175,period_ns,0.851
wadena_bpu_b_1175,power_mw,244.331
wadena_bpu_b_1175,setup_slack_ns,0.076777
wadena_bpu_b_1175,synth_cells,39590
wadena_bpu_b_1175,timed_endpoints,32568
wadena_bpu_b_1175,wire_length_um,522991
wadena_bpu_b_1250,bench_blocks_per_cycle,1
wadena_bpu_b_1250,bench_cycles,4000
wadena_bpu_b_1250,bench_updates_per_cycle,1
wadena_bpu_b_1250,bench_workload_end_ns,3680.8
wadena_bpu_b_1250,bench_workload_start_ns,480.8
wadena_bpu_b_1250,cell_area_um2,6432.73
wadena_bpu_b_1250,core_area_um2,27891.2
wadena_bpu_b_1250,die_area_um2,29380.7
wadena_bpu_b_1250,excepted_endpoints,1100
wadena_bpu_b_1250,exceptions,18
wadena_bpu_b_1250,hold_slack_ns,0.004463
wadena_bpu_b_1250,max_delays_ns,0.8
wadena_bpu_b_1250,period_ns,0.8
wadena_bpu_b_1250,power_mw,259.546
wadena_bpu_b_1250,setup_slack_ns,0.025777
wadena_bpu_b_1250,synth_cells,39590
wadena_bpu_b_1250,timed_endpoints,32568
wadena_bpu_b_1250,wire_length_um,522991
wadena_bpu_b_freeze,bench_blocks_per_cycle,1
wadena_bpu_b_freeze,bench_cycles,4000
wadena_bpu_b_freeze,bench_updates_per_cycle,1
wadena_bpu_b_freeze,bench_workload_end_ns,3915.45
wadena_bpu_b_freeze,bench_workload_start_ns,511.451
wadena_bpu_b_freeze,cell_area_um2,6398.1
wadena_bpu_b_freeze,core_area_um2,27891.2
wadena_bpu_b_freeze,die_area_um2,29380.7
wadena_bpu_b_freeze,excepted_endpoints,1100
wadena_bpu_b_freeze,exceptions,18
wadena_bpu_b_freeze,hold_slack_ns,0.004854
wadena_bpu_b_freeze,max_delays_ns,0.851
wadena_bpu_b_freeze,period_ns,0.851
wadena_bpu_b_freeze,power_mw,244.129
wadena_bpu_b_freeze,setup_slack_ns,0.034625
wadena_bpu_b_freeze,synth_cells,40064
wadena_bpu_b_freeze,timed_endpoints,32568
wadena_bpu_b_freeze,wire_length_um,528837
