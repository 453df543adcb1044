name,figure,value
gemm_cluster,bench_cycles,4835
gemm_cluster,bench_depth257_busy_pct,100
gemm_cluster,bench_depth65_busy_pct,100
gemm_cluster,bench_k256_drain_cycles,32
gemm_cluster,bench_k256_mac_pct,100
gemm_cluster,bench_k256_startup_cycles,88
gemm_cluster,bench_tile_busy_pct,100
gemm_cluster,bench_workload_from_ns,667.6
gemm_cluster,bench_workload_to_ns,2577.6
gemm_cluster,cell_area_um2,8817.68
gemm_cluster,core_area_um2,117642
gemm_cluster,die_area_um2,124214
gemm_cluster,excepted_endpoints,1160
gemm_cluster,exceptions,10
gemm_cluster,hold_slack_ns,0.006409
gemm_cluster,max_delays_ns,0.68
gemm_cluster,period_ns,0.68
gemm_cluster,power_mw,419.143
gemm_cluster,setup_slack_ns,0.016702
gemm_cluster,synth_cells,26427
gemm_cluster,timed_endpoints,58574
gemm_cluster,wire_length_um,727597
gemm_cluster-revision2,bench_cycles,4835
gemm_cluster-revision2,bench_depth257_busy_pct,100
gemm_cluster-revision2,bench_depth65_busy_pct,100
gemm_cluster-revision2,bench_k256_drain_cycles,32
gemm_cluster-revision2,bench_k256_mac_pct,100
gemm_cluster-revision2,bench_k256_startup_cycles,88
gemm_cluster-revision2,bench_tile_busy_pct,100
gemm_cluster-revision2,bench_workload_from_ns,667.6
gemm_cluster-revision2,bench_workload_to_ns,2577.6
gemm_cluster-revision2,cell_area_um2,8861.58
gemm_cluster-revision2,core_area_um2,117642
gemm_cluster-revision2,die_area_um2,124214
gemm_cluster-revision2,excepted_endpoints,1160
gemm_cluster-revision2,exceptions,10
gemm_cluster-revision2,hold_slack_ns,0.012757
gemm_cluster-revision2,max_delays_ns,0.68
gemm_cluster-revision2,period_ns,0.68
gemm_cluster-revision2,power_mw,420.199
gemm_cluster-revision2,setup_slack_ns,0.019752
gemm_cluster-revision2,synth_cells,26441
gemm_cluster-revision2,timed_endpoints,58568
gemm_cluster-revision2,wire_length_um,722674
gemm_tile,bench_cycles,4050
gemm_tile,bench_tile_latency_cycles,8
gemm_tile,cell_area_um2,3907.91
gemm_tile,core_area_um2,5756.42
gemm_tile,die_area_um2,6108.9
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.007541
gemm_tile,period_ns,0.68
gemm_tile,power_mw,22.7942
gemm_tile,setup_slack_ns,0.024307
gemm_tile,synth_cells,27088
gemm_tile,timed_endpoints,18900
gemm_tile,wire_length_um,115508
