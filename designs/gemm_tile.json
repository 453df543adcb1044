{
  "top": "gemm_tile",
  "files": ["rtl/clock_gate.sv", "rtl/tile_multiplier.sv", "rtl/tile_cell.sv",
            "rtl/tile_south.sv", "rtl/tile_control.sv", "rtl/tile_lane.sv",
            "rtl/gemm_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "gemm_tile_tb",
            "files": ["model/gemm_model_pkg.sv", "tb/gemm_tile_tb.sv"],
            "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=workload +seed=1", "+test=latency +seed=2", "+test=gaps +seed=3", "+test=reset +seed=4"]},
  "spec": "doc/specification.rst",
  "model": "model/gemm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gemm_tile_func.sdc"]},
  "goal": {"figure": "bench_tile_latency_cycles", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
