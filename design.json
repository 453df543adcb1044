{
  "top": "gemm_cluster",
  "files": ["rtl/clock_gate.sv", "rtl/synchronizer.sv",
            "rtl/tile_multiplier.sv", "rtl/tile_cell.sv", "rtl/tile_south.sv", "rtl/tile_control.sv",
            "rtl/tile_lane.sv", "rtl/gemm_tile.sv",
            "rtl/operand_buffer_ram.sv", "rtl/store_ram.sv",
            "rtl/cluster_gated_bank.sv", "rtl/cluster_gated_bank_reset.sv", "rtl/cluster_fill_lane.sv",
            "rtl/cluster_buffer_control.sv", "rtl/cluster_operand_buffer.sv", "rtl/cluster_sequencer.sv",
            "rtl/cluster_tile_feed.sv", "rtl/cluster_store.sv", "rtl/cluster_result_reader.sv",
            "rtl/cluster_result_select.sv", "rtl/cluster_result_fifo.sv", "rtl/cluster_apb_bridge.sv",
            "rtl/cluster_event_counter.sv", "rtl/cluster_registers.sv", "rtl/gemm_cluster.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "gemm_cluster_tb",
            "files": ["model/gemm_model_pkg.sv", "tb/gemm_cluster_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=k256 +seed=1", "+test=workload +seed=2", "+test=depths +seed=3",
                         "+test=bubbles +seed=4", "+test=core_reset +seed=5", "+test=apb_reset +seed=6",
                         "+test=reset_min +seed=7", "+test=control +seed=8",
                         "+test=stall_count +seed=9", "+test=fill_hold +seed=10",
                         "+test=apb_reset_drop +seed=11", "+test=apb_reset_short +seed=12"]},
  "spec": "doc/specification.rst",
  "model": "model/gemm_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256", "gemm_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gemm_cluster_func.sdc"]},
  "goal": {"figure": "bench_k256_mac_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
