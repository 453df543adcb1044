name,figure,value
gemm_tile,bench_cycles,4050
gemm_tile,bench_tile_latency_cycles,8
gemm_tile,cell_area_um2,4357.22
gemm_tile,core_area_um2,6608.59
gemm_tile,die_area_um2,6985.8
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.008184
gemm_tile,period_ns,0.68
gemm_tile,power_mw,27.1564
gemm_tile,setup_slack_ns,0.031829
gemm_tile,synth_cells,27698
gemm_tile,timed_endpoints,23588
gemm_tile,wire_length_um,111233
