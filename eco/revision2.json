{
  "top": "gemm_cluster",
  "files": [
    "build/eco/revision2/rtl/clock_gate.sv",
    "build/eco/revision2/rtl/synchronizer.sv",
    "build/eco/revision2/rtl/tile_multiplier.sv",
    "build/eco/revision2/rtl/tile_cell.sv",
    "build/eco/revision2/rtl/tile_south.sv",
    "build/eco/revision2/rtl/tile_control.sv",
    "build/eco/revision2/rtl/tile_lane.sv",
    "build/eco/revision2/rtl/gemm_tile.sv",
    "build/eco/revision2/rtl/operand_buffer_ram.sv",
    "build/eco/revision2/rtl/store_ram.sv",
    "build/eco/revision2/rtl/cluster_gated_bank.sv",
    "build/eco/revision2/rtl/cluster_gated_bank_reset.sv",
    "build/eco/revision2/rtl/cluster_fill_lane.sv",
    "build/eco/revision2/rtl/cluster_buffer_control.sv",
    "build/eco/revision2/rtl/cluster_operand_buffer.sv",
    "build/eco/revision2/rtl/cluster_sequencer.sv",
    "build/eco/revision2/rtl/cluster_tile_feed.sv",
    "build/eco/revision2/rtl/cluster_store.sv",
    "build/eco/revision2/rtl/cluster_result_reader.sv",
    "build/eco/revision2/rtl/cluster_result_select.sv",
    "build/eco/revision2/rtl/cluster_result_fifo.sv",
    "build/eco/revision2/rtl/cluster_apb_bridge.sv",
    "build/eco/revision2/rtl/cluster_event_counter.sv",
    "build/eco/revision2/rtl/cluster_registers.sv",
    "build/eco/revision2/rtl/gemm_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemm_cluster_tb",
    "files": [
      "build/eco/revision2/model/gemm_model_pkg.sv",
      "build/eco/revision2/tb/gemm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=k256 +seed=1",
      "+test=workload +seed=2",
      "+test=depths +seed=3",
      "+test=bubbles +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=reset_min +seed=7",
      "+test=control +seed=8",
      "+test=stall_count +seed=9",
      "+test=fill_hold +seed=10",
      "+test=apb_reset_drop +seed=11",
      "+test=apb_reset_short +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/revision2/model/gemm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gemm_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_k256_mac_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
