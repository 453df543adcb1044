# ============================================================================
# gemm_tile_views.sdc  Tile constraints for its timing views
# ============================================================================

# The functional mode without clock uncertainty and input drivers. The
# cluster times the tile's arcs with its own uncertainty and its own
# drivers, so a view that held them too would count them twice (a driving
# cell adds its delay to every arc of the view).

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 680 [get_ports clk]

# ============================================================================
# Test pins
# ============================================================================

# Functional mode, as in the mode file
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gemm_tile.sdc]
