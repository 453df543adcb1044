# ==============================================================================
# gemm_tile.limits.toml  Tile sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 76000

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Static drop at peak-workload power, the tile's share
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Last operand at the south edge to first result at the north edge
[[goal]]
figure = "bench_tile_latency_cycles"
max    = 10

# Outline at the specification's 68% utilization
[[goal]]
figure = "die_area_um2"
max    = 6840
