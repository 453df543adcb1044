# ==============================================================================
# gemm_cluster.limits.toml  Cluster sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 50000

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

# APB clock
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Fill port, south edge
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Result port, north edge
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# APB port, west edge
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports, drivers and loads
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Static drop at peak-workload power, the top's share
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

# Memory power for IR. The specification counts each 128x64 macro at 3 mW and
# each 64x256 macro at 5 mW. The kit's memory views carry clock-pin energy,
# which the peak workload turns into 8.1 mW for each 128x64 macro (two clocks)
# and 4.1 mW for each 64x256 macro. The sign-off adds macro power to that and
# takes no value at or below zero, so each 128x64 macro is counted at its kit
# power, above the specification's 3 mW, and each 64x256 macro is brought up
# to 5 mW.
[power]
macro_mw.fakeram7_64x256    = 0.9

# Sustained rate on 256-deep reductions, percent of 128 per cycle
[[goal]]
figure = "bench_k256_mac_pct"
min    = 95

# Outline at the specification's 63% utilization, with every tile at its own
# outline at 68%
[[goal]]
figure = "die_area_um2"
max    = 135400
