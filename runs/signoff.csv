name,figure,value
ctu_shard,bench_idle_end_ns,2775
ctu_shard,bench_idle_start_ns,276
ctu_shard,bench_lane_throughput_pct,100
ctu_shard,bench_latency_cycles,16
ctu_shard,bench_shard_throughput_pct,100
ctu_shard,bench_workload_end_ns,3851
ctu_shard,bench_workload_start_ns,519
ctu_shard,cell_area_um2,4687.75
ctu_shard,core_area_um2,20126.3
ctu_shard,die_area_um2,20503.8
ctu_shard,excepted_endpoints,0
ctu_shard,exceptions,4
ctu_shard,hold_slack_ns,0.002702
ctu_shard,period_ns,0.833
ctu_shard,power_mw,60.7627
ctu_shard,setup_slack_ns,-0.127297
ctu_shard,synth_cells,21208
ctu_shard,timed_endpoints,27320
ctu_shard,wire_length_um,369384
ctu_top,bench_idle_end_ns,2775
ctu_top,bench_idle_start_ns,276
ctu_top,bench_lane_throughput_pct,100
ctu_top,bench_latency_cycles,16
ctu_top,bench_shard_throughput_pct,100
ctu_top,bench_workload_end_ns,3851
ctu_top,bench_workload_start_ns,519
ctu_top,cell_area_um2,10182.5
ctu_top,core_area_um2,103539
ctu_top,die_area_um2,105572
ctu_top,excepted_endpoints,0
ctu_top,exceptions,4
ctu_top,hold_slack_ns,-0.049501
ctu_top,period_ns,0.833
ctu_top,power_mw,289.336
ctu_top,setup_slack_ns,-0.074238
ctu_top,synth_cells,35377
ctu_top,timed_endpoints,69396
ctu_top,wire_length_um,722756
