# ==============================================================================
# gemm_cluster.toml  Cluster sign-off configuration
# ==============================================================================

include  = ["signoff/gemm_cluster.limits.toml", "flow/cluster/power_sources.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/gemm_cluster/synth.v"
def   = "build/gemm_cluster/final.def"
gds   = "build/gemm_cluster/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gemm_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_cluster_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "gemm_tile"
lef   = "build/gemm_tile/gemm_tile.lef"
gds   = "build/gemm_tile/final.gds"
lib   = { slow = "build/gemm_tile/gemm_tile_slow.lib", typical = "build/gemm_tile/gemm_tile_typical.lib", fast = "build/gemm_tile/gemm_tile_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan and test pins
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every reset is synchronous and the clock gates take scan_en, so no logic needs test mode"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The peak workload's steady window, as the bench prints it
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
