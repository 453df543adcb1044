# ============================================================================
# gemm_tile_func_late.sdc  Tile functional constraints, 100 ps later
# ============================================================================

source constraints/gemm_tile_func.sdc

# 120 ps of setup uncertainty in place of 20 takes 100 ps off every setup
# slack, so that the placed tile misses by far more than a listed figure.
set_clock_uncertainty -setup 120 [get_clocks clk]
