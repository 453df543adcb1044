e519b4656705faf99223be6d3001b384760b36f434f294bce41c0c07fae3d7f8  build/gemm_cluster/final.def
3f30c129272ff9faf856ec56071767121ad7e69cfab332172de2cdb8ceee55b0  build/gemm_cluster/final.gds
e73c64098c7e78664d59f3359d83e4d2da696a8b5ec25d71f2a5aa64f1a2a40a  build/gemm_tile/final.def
923980bb3712c0e4ff59275ac3563240211dc032a1c360001780d803f2584f9e  build/gemm_tile/final.gds
75237f07f86e95cde23fe872737975675f9dec37a787a820c9f5657188d9e11b  build/gemm_tile/gemm_tile.lef
8c23d180e02cc2f3ebbad2158c8e2d29057760090656e94ec930149eebf25227  build/gemm_tile/gemm_tile_slow.lib
2d1d77f1c3147eece1482de1e0cc77a7cdd024ede380fac75fefc824dddccb4f  build/gemm_tile/gemm_tile_typical.lib
36409d3799a4ba3037a0b6f0e65455f55d7c12df1041d7eeb2ea03fdb59ee256  build/gemm_tile/gemm_tile_fast.lib
