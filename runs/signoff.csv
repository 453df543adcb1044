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
gemm_cluster,cell_area_um2,8385.34
gemm_cluster,core_area_um2,128193
gemm_cluster,die_area_um2,135038
gemm_cluster,excepted_endpoints,840
gemm_cluster,exceptions,10
gemm_cluster,hold_slack_ns,0.005074
gemm_cluster,max_delays_ns,0.68
gemm_cluster,period_ns,0.68
gemm_cluster,power_mw,453.271
gemm_cluster,setup_slack_ns,0.004839
gemm_cluster,synth_cells,26049
gemm_cluster,timed_endpoints,58074
gemm_cluster,wire_length_um,695118
gemm_cluster-revision1,bench_cycles,4835
gemm_cluster-revision1,bench_depth257_busy_pct,100
gemm_cluster-revision1,bench_depth65_busy_pct,100
gemm_cluster-revision1,bench_k256_drain_cycles,32
gemm_cluster-revision1,bench_k256_mac_pct,100
gemm_cluster-revision1,bench_k256_startup_cycles,88
gemm_cluster-revision1,bench_tile_busy_pct,100
gemm_cluster-revision1,bench_workload_from_ns,667.6
gemm_cluster-revision1,bench_workload_to_ns,2577.6
gemm_cluster-revision1,cell_area_um2,8464.36
gemm_cluster-revision1,core_area_um2,128193
gemm_cluster-revision1,die_area_um2,135038
gemm_cluster-revision1,excepted_endpoints,1152
gemm_cluster-revision1,exceptions,10
gemm_cluster-revision1,hold_slack_ns,0.003546
gemm_cluster-revision1,max_delays_ns,0.68
gemm_cluster-revision1,period_ns,0.68
gemm_cluster-revision1,power_mw,417.868
gemm_cluster-revision1,setup_slack_ns,0.004291
gemm_cluster-revision1,synth_cells,26689
gemm_cluster-revision1,timed_endpoints,58394
gemm_cluster-revision1,wire_length_um,703606
gemm_tile,bench_cycles,4050
gemm_tile,bench_tile_latency_cycles,8
gemm_tile,cell_area_um2,3916.04
gemm_tile,core_area_um2,6429.2
gemm_tile,die_area_um2,6802.44
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.007924
gemm_tile,period_ns,0.68
gemm_tile,power_mw,22.871
gemm_tile,setup_slack_ns,0.024226
gemm_tile,synth_cells,27088
gemm_tile,timed_endpoints,18884
gemm_tile,wire_length_um,116400
