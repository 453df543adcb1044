# ==============================================================================
# gemm_cluster-revision2.toml  Cluster sign-off of the revision 2 ECO
# ==============================================================================

# The same limits as the cluster's, on the layout that the metal-only ECO
# made from release 2.0's final layout. The RTL, model and bench are the
# patched copy in the build folder, and files.synth is the changed RTL's
# netlist. The frozen table holds the ECO to the nets it names.
include  = ["signoff/gemm_cluster.limits.toml", "flow/cluster/power_sources.toml",
            "signoff/gemm_cluster-revision2.frozen.toml"]
name     = "gemm_cluster-revision2"
design   = "eco/revision2.json"
patience = 3

[files]
synth = "build/synth/gemm_cluster-revision2/gemm_cluster.v"
def   = "build/gemm_cluster-revision2/final.def"
gds   = "build/gemm_cluster-revision2/final.gds"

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
names  = ["apb_paddr[0]", "apb_paddr[1]", "fill_data[577]", "fill_data[578]",
          "fill_data[579]", "fill_data[580]", "fill_data[581]", "fill_data[582]",
          "fill_data[583]", "fill_data[584]", "fill_data[585]", "fill_data[586]",
          "fill_data[587]", "fill_data[588]", "fill_data[589]", "fill_data[590]",
          "fill_data[591]", "fill_data[592]", "fill_data[593]", "fill_data[594]",
          "fill_data[595]", "fill_data[596]", "fill_data[597]", "fill_data[598]",
          "fill_data[599]", "fill_data[600]", "fill_data[601]", "fill_data[602]",
          "fill_data[603]", "fill_data[604]", "fill_data[605]", "fill_data[606]",
          "fill_data[607]", "fill_data[608]", "fill_data[609]", "fill_data[610]",
          "fill_data[611]", "fill_data[612]", "fill_data[613]", "fill_data[614]",
          "fill_data[615]", "fill_data[616]", "fill_data[617]", "fill_data[618]",
          "fill_data[619]", "fill_data[620]", "fill_data[621]", "fill_data[622]",
          "fill_data[623]", "fill_data[624]", "fill_data[625]", "fill_data[626]",
          "fill_data[627]", "fill_data[628]", "fill_data[629]", "fill_data[630]",
          "fill_data[631]", "fill_data[632]", "fill_data[633]", "fill_data[634]",
          "fill_data[635]", "fill_data[636]", "fill_data[637]", "fill_data[638]",
          "fill_data[639]"]
reason = "the interface leaves bits 63:1 of fill lane 9 unused and ignores the byte address bits 1:0 of APB"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Both resets enter through two-stage synchronizers of plain flops, the core
# reset through one beside each port and region, the APB reset through one in
# the bridge.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_fill_reset_sync.stage", "u_registers_reset_sync.stage", "u_reset_sync.stage",
          "u_result_reset_sync.stage"]
reason = "rst_n is asynchronous; assertion and release are both synchronized before any flop sees it"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_bridge.u_reset_sync.stage", "u_registers.u_apb_reset_sync.stage"]
reason = "presetn is asynchronous; assertion and release are both synchronized, in the bridge for pclk and in the register file for clk"

# The APB handshake: request and acknowledge toggles, and the bridge's reset
# state seen by the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_q", "u_registers.acknowledge_q", "u_apb_bridge.u_reset_sync.stage[1]"]
reason = "request and acknowledge toggles and the bridge's reset state, each through a two-stage synchronizer"

# Held request fields and response registers, read only after the toggle that
# follows them has passed its synchronizer
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.u_request.q"]
reason = "address, write and data are held from the request toggle until its acknowledge returns, and the core takes them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_response.q"]
to     = ["u_apb_bridge.error_q", "u_apb_bridge.u_read_data.q"]
reason = "the response is written before the acknowledge toggles and held until the next request; the bridge takes it on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The peak workload's steady window, as the bench prints it
[power]
workload = "test=workload,seed=2"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
