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
