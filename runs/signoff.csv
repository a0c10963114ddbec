name,figure,value
vla_partition,bench_bundles_per_cycle,1
vla_partition,bench_cycles,5056
vla_partition,bench_local_load_latency,5
vla_partition,bench_results_per_cycle,4
vla_partition,bench_shared_load_latency,5
vla_partition,bench_shuffle_latency,5
vla_partition,bench_shuffles_per_cycle,1
vla_partition,cell_area_um2,3990.44
vla_partition,core_area_um2,12511.6
vla_partition,die_area_um2,12511.6
vla_partition,excepted_endpoints,0
vla_partition,exceptions,2
vla_partition,hold_slack_ns,0.011274
vla_partition,period_ns,1.111
vla_partition,power_mw,24.2237
vla_partition,setup_slack_ns,0.016068
vla_partition,synth_cells,24157
vla_partition,timed_endpoints,17028
vla_partition,wire_length_um,191085
vla_top,bench_bundles_per_cycle,1
vla_top,bench_cycles,5056
vla_top,bench_local_load_latency,5
vla_top,bench_results_per_cycle,4
vla_top,bench_shared_load_latency,5
vla_top,bench_shuffle_latency,5
vla_top,bench_shuffles_per_cycle,1
vla_top,cell_area_um2,2704.97
vla_top,core_area_um2,74660.1
vla_top,die_area_um2,74660.1
vla_top,excepted_endpoints,1574
vla_top,exceptions,12
vla_top,hold_slack_ns,0.006418
vla_top,max_delays_ns,11.111
vla_top,period_ns,1.111
vla_top,power_mw,136.977
vla_top,setup_slack_ns,0.076712
vla_top,synth_cells,13108
vla_top,timed_endpoints,16862
vla_top,wire_length_um,282997
