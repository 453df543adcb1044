a9af4ef9702421bb590e0121feb25ade7dfc13d204abb8465dab52f7bb3fd8d2  build/gemm_cluster/final.def
6b75a396f84a004856d050858c54a286ec9c3720abb11f7d473f4e23e2eee430  build/gemm_cluster/final.gds
