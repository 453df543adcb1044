# ============================================================================
# gemm_tile_func.sdc  Tile constraints in functional mode
# ============================================================================

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 680 [get_ports clk]

# ============================================================================
# Test pins
# ============================================================================

# Functional mode holds scan_en low, which selects the D input of every scan
# flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# test_mode is held low in functional mode at both levels. The tile reads it
# nowhere, since every reset is synchronous.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Clock uncertainty and input drivers
# ============================================================================

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] gemm_tile.sdc]
