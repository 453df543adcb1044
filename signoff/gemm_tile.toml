# ==============================================================================
# gemm_tile.toml  Tile sign-off configuration
# ==============================================================================

include = "signoff/gemm_tile.limits.toml"
design  = "designs/gemm_tile.json"

[files]
synth = "build/gemm_tile/synth.v"
def   = "build/gemm_tile/final.def"
gds   = "build/gemm_tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Tile ports
# ------------------------------------------------------------------------------

# Every port is registered on both sides, so each side keeps 250 ps
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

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
reason = "every reset is synchronous and the clock gates take scan_en, so no tile logic needs test mode"
