name,figure,value
vla_partition,bench_bundles_per_cycle,1
vla_partition,bench_cycles,5056
vla_partition,bench_local_load_latency,5
vla_partition,bench_results_per_cycle,4
vla_partition,bench_shared_load_latency,5
vla_partition,bench_shuffle_latency,5
vla_partition,bench_shuffles_per_cycle,1
vla_partition,cell_area_um2,4123.78
vla_partition,core_area_um2,12511.6
vla_partition,die_area_um2,12511.6
vla_partition,excepted_endpoints,0
vla_partition,exceptions,2
vla_partition,hold_slack_ns,0.010817
vla_partition,period_ns,1.111
vla_partition,power_mw,24.3407
vla_partition,setup_slack_ns,0.010365
vla_partition,synth_cells,24658
vla_partition,timed_endpoints,17028
vla_partition,wire_length_um,188116
vla_partition-1ghz,bench_bundles_per_cycle,1
vla_partition-1ghz,bench_cycles,5121
vla_partition-1ghz,bench_local_load_latency,5
vla_partition-1ghz,bench_results_per_cycle,4
vla_partition-1ghz,bench_shared_load_latency,5
vla_partition-1ghz,bench_shuffle_latency,5
vla_partition-1ghz,bench_shuffles_per_cycle,1
vla_partition-1ghz,cell_area_um2,4063.39
vla_partition-1ghz,core_area_um2,12511.6
vla_partition-1ghz,die_area_um2,12511.6
vla_partition-1ghz,excepted_endpoints,0
vla_partition-1ghz,exceptions,2
vla_partition-1ghz,hold_slack_ns,0.009297
vla_partition-1ghz,period_ns,1
vla_partition-1ghz,power_mw,26.8415
vla_partition-1ghz,setup_slack_ns,0.011942
vla_partition-1ghz,synth_cells,23959
vla_partition-1ghz,timed_endpoints,17028
vla_partition-1ghz,wire_length_um,188328
vla_partition-1ghz-lp,bench_bundles_per_cycle,1
vla_partition-1ghz-lp,bench_cycles,5121
vla_partition-1ghz-lp,bench_local_load_latency,5
vla_partition-1ghz-lp,bench_results_per_cycle,4
vla_partition-1ghz-lp,bench_shared_load_latency,5
vla_partition-1ghz-lp,bench_shuffle_latency,5
vla_partition-1ghz-lp,bench_shuffles_per_cycle,1
vla_partition-1ghz-lp,cell_area_um2,4078.2
vla_partition-1ghz-lp,core_area_um2,12511.6
vla_partition-1ghz-lp,die_area_um2,12511.6
vla_partition-1ghz-lp,excepted_endpoints,0
vla_partition-1ghz-lp,exceptions,2
vla_partition-1ghz-lp,hold_slack_ns,0.000775
vla_partition-1ghz-lp,period_ns,1
vla_partition-1ghz-lp,power_mw,16.4232
vla_partition-1ghz-lp,setup_slack_ns,0.035423
vla_partition-1ghz-lp,synth_cells,24593
vla_partition-1ghz-lp,timed_endpoints,17040
vla_partition-1ghz-lp,wire_length_um,203410
vla_partition-eco2,bench_bundles_per_cycle,1
vla_partition-eco2,bench_cycles,5056
vla_partition-eco2,bench_local_load_latency,5
vla_partition-eco2,bench_results_per_cycle,4
vla_partition-eco2,bench_shared_load_latency,5
vla_partition-eco2,bench_shuffle_latency,5
vla_partition-eco2,bench_shuffles_per_cycle,1
vla_partition-eco2,cell_area_um2,4123.78
vla_partition-eco2,core_area_um2,12511.6
vla_partition-eco2,die_area_um2,12511.6
vla_partition-eco2,excepted_endpoints,0
vla_partition-eco2,exceptions,2
vla_partition-eco2,hold_slack_ns,0.010828
vla_partition-eco2,period_ns,1.111
vla_partition-eco2,power_mw,24.3533
vla_partition-eco2,setup_slack_ns,0.012727
vla_partition-eco2,synth_cells,25142
vla_partition-eco2,timed_endpoints,17028
vla_partition-eco2,wire_length_um,192155
vla_top,bench_bundles_per_cycle,1
vla_top,bench_cycles,5056
vla_top,bench_local_load_latency,5
vla_top,bench_results_per_cycle,4
vla_top,bench_shared_load_latency,5
vla_top,bench_shuffle_latency,5
vla_top,bench_shuffles_per_cycle,1
vla_top,cell_area_um2,2788.25
vla_top,core_area_um2,74660.1
vla_top,die_area_um2,74660.1
vla_top,excepted_endpoints,1574
vla_top,exceptions,12
vla_top,hold_slack_ns,0.011974
vla_top,max_delays_ns,11.111
vla_top,period_ns,1.111
vla_top,power_mw,137.437
vla_top,setup_slack_ns,0.115107
vla_top,synth_cells,13108
vla_top,timed_endpoints,16862
vla_top,wire_length_um,277959
vla_top-1ghz,bench_bundles_per_cycle,1
vla_top-1ghz,bench_cycles,5121
vla_top-1ghz,bench_local_load_latency,5
vla_top-1ghz,bench_results_per_cycle,4
vla_top-1ghz,bench_shared_load_latency,5
vla_top-1ghz,bench_shuffle_latency,5
vla_top-1ghz,bench_shuffles_per_cycle,1
vla_top-1ghz,cell_area_um2,2753.65
vla_top-1ghz,core_area_um2,74660.1
vla_top-1ghz,die_area_um2,74660.1
vla_top-1ghz,excepted_endpoints,1576
vla_top-1ghz,exceptions,12
vla_top-1ghz,hold_slack_ns,0.011507
vla_top-1ghz,max_delays_ns,11
vla_top-1ghz,period_ns,1
vla_top-1ghz,power_mw,151.826
vla_top-1ghz,setup_slack_ns,0.047132
vla_top-1ghz,synth_cells,13070
vla_top-1ghz,timed_endpoints,16863
vla_top-1ghz,wire_length_um,280700
vla_top-1ghz-lp,bench_bundles_per_cycle,1
vla_top-1ghz-lp,bench_cycles,5121
vla_top-1ghz-lp,bench_local_load_latency,5
vla_top-1ghz-lp,bench_results_per_cycle,4
vla_top-1ghz-lp,bench_shared_load_latency,5
vla_top-1ghz-lp,bench_shuffle_latency,5
vla_top-1ghz-lp,bench_shuffles_per_cycle,1
vla_top-1ghz-lp,cell_area_um2,2810.3
vla_top-1ghz-lp,core_area_um2,74660.1
vla_top-1ghz-lp,die_area_um2,74660.1
vla_top-1ghz-lp,excepted_endpoints,1580
vla_top-1ghz-lp,exceptions,12
vla_top-1ghz-lp,hold_slack_ns,0.010967
vla_top-1ghz-lp,max_delays_ns,11
vla_top-1ghz-lp,period_ns,1
vla_top-1ghz-lp,power_mw,93.6171
vla_top-1ghz-lp,setup_slack_ns,0.064801
vla_top-1ghz-lp,synth_cells,13064
vla_top-1ghz-lp,timed_endpoints,16883
vla_top-1ghz-lp,wire_length_um,282274
vla_top-eco2,bench_bundles_per_cycle,1
vla_top-eco2,bench_cycles,5056
vla_top-eco2,bench_local_load_latency,5
vla_top-eco2,bench_results_per_cycle,4
vla_top-eco2,bench_shared_load_latency,5
vla_top-eco2,bench_shuffle_latency,5
vla_top-eco2,bench_shuffles_per_cycle,1
vla_top-eco2,cell_area_um2,2788.25
vla_top-eco2,core_area_um2,74660.1
vla_top-eco2,die_area_um2,74660.1
vla_top-eco2,excepted_endpoints,1574
vla_top-eco2,exceptions,12
vla_top-eco2,hold_slack_ns,0.011974
vla_top-eco2,max_delays_ns,11.111
vla_top-eco2,period_ns,1.111
vla_top-eco2,power_mw,137.487
vla_top-eco2,setup_slack_ns,0.115107
vla_top-eco2,synth_cells,13108
vla_top-eco2,timed_endpoints,16862
vla_top-eco2,wire_length_um,277959
