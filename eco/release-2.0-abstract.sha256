2de731b325559707cbc1f71208bb54b783cf7abe79332788fe64992528790586  gemm_cluster/gemm_cluster.lef
