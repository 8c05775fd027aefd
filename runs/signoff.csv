name,figure,value
shard,bench_cycles,23569
shard,bench_flowing_command_rate_pct,100
shard,bench_insert_rate_mean_pct,98.17
shard,bench_insert_rate_pct,91.8
shard,bench_insert_rate_seeds_below_99,13
shard,bench_lookup_latency_cycles,12
shard,bench_lookup_rate_pct,100
shard,bench_outstanding_peak,64
shard,bench_peak_end_ns,19494.7
shard,bench_peak_start_ns,16054.1
shard,bench_reset_ready_cycles,261
shard,bench_single_shard_command_rate_pct,17.19
shard,bench_single_shard_insert_rate_pct,17.19
shard,bench_single_shard_lookup_rate_pct,89.53
shard,bench_spill_rounds_focus_stashed,1
shard,bench_stash_occupancy_max,5
shard,bench_stuck_stash_command_rate_pct,100
shard,bench_workload_command_rate_pct,93.75
shard,bench_workload_seeds,32
shard,cell_area_um2,2490.48
shard,core_area_um2,10398.3
shard,die_area_um2,10848
shard,excepted_endpoints,0
shard,exceptions,2
shard,hold_slack_ns,0.003112
shard,period_ns,0.84
shard,power_mw,31.4788
shard,setup_slack_ns,0.001053
shard,synth_cells,11935
shard,timed_endpoints,12653
shard,wire_length_um,163818
siamang_ct,bench_cycles,23569
siamang_ct,bench_flowing_command_rate_pct,100
siamang_ct,bench_insert_rate_pct,100
siamang_ct,bench_lookup_latency_cycles,11
siamang_ct,bench_lookup_rate_pct,100
siamang_ct,bench_outstanding_peak,64
siamang_ct,bench_peak_end_ns,19494.7
siamang_ct,bench_peak_start_ns,16054.1
siamang_ct,bench_reset_ready_cycles,261
siamang_ct,bench_single_shard_command_rate_pct,19.92
siamang_ct,bench_single_shard_insert_rate_pct,20.31
siamang_ct,bench_single_shard_lookup_rate_pct,97.17
siamang_ct,bench_spill_rounds_focus_stashed,4
siamang_ct,bench_stash_occupancy_max,4
siamang_ct,bench_stuck_stash_command_rate_pct,100
siamang_ct,bench_workload_command_rate_pct,100
siamang_ct,cell_area_um2,7587.14
siamang_ct,core_area_um2,92020.2
siamang_ct,die_area_um2,93355.7
siamang_ct,excepted_endpoints,8
siamang_ct,exceptions,7
siamang_ct,hold_slack_ns,-0.12873
siamang_ct,max_delays_ns,2.09
siamang_ct,period_ns,0.84
siamang_ct,power_mw,169.217
siamang_ct,setup_slack_ns,-1.48689
siamang_ct,synth_cells,34000
siamang_ct,timed_endpoints,42802
siamang_ct,wire_length_um,956395
